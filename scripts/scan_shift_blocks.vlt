`verilator_config
hier_block -module "lupine_port"
