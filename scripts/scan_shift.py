import argparse
import os
import subprocess
import sys

script_folder = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def build(arguments, folder):
    sources = [arguments.cells, arguments.netlist] + ([arguments.block_netlist] if arguments.block else []) + \
        arguments.models + [os.path.join(script_folder, "scan_shift_bench.sv")]
    if arguments.block:
        sources.insert(0, os.path.join(script_folder, "scan_shift_blocks.vlt"))
    binary = os.path.join(folder, "obj", "scan_shift")
    record = os.path.join(folder, "sources")
    listed = "\n".join(os.path.abspath(source) for source in sources)
    if os.path.isfile(binary) and os.path.isfile(record) and open(record).read() == listed and \
            all(os.path.getmtime(source) < os.path.getmtime(binary) for source in sources):
        return binary
    command = [arguments.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_shift_bench", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "-Mdir", os.path.join(folder, "obj"), "-o", "scan_shift"]
    if arguments.block:
        # each partition is compiled once as a block of its own, and at -O1 to shorten the build
        command += ["--hierarchical", "-DTOP_LEVEL", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"]
    print(f"scan shift: compiling {len(sources)} sources into {binary}")
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or not os.path.isfile(binary):
        os.system(f"grep -m5 Error {os.path.join(folder, 'build.log')}")
        fail(f"the bench did not compile ({os.path.join(folder, 'build.log')})")
    with open(record, "w") as file:
        file.write(listed)
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-report")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.report] + arguments.models + \
            ([arguments.block_netlist, arguments.block_report] if arguments.block else []):
        if not path or not os.path.isfile(path):
            fail(f"{path} is missing")
    if not os.path.isfile(arguments.cells):
        result = subprocess.run([sys.executable, os.path.join(script_folder, "cell_models.py"),
                                 "--platform", arguments.platform, "--out", arguments.cells])
        if result.returncode:
            fail("the cell models could not be written")

    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    plusargs = os.path.join(folder, "plusargs")
    command = [sys.executable, "-B", os.path.join(script_folder, "scan_chains.py"), "--netlist", arguments.netlist,
               "--top", arguments.top, "--report", arguments.report, "--plusargs", plusargs]
    if arguments.block:
        command += ["--block", arguments.block, "--block-netlist", arguments.block_netlist,
                    "--block-report", arguments.block_report]
    if os.path.exists(plusargs):
        os.remove(plusargs)
    if subprocess.run(command).returncode or not os.path.isfile(plusargs):
        fail("the chains could not be planned")
    with open(plusargs) as file:
        options = file.read().split()
    with open(plusargs + ".trace") as file:
        trace_passes = file.read().strip() == "pass"

    binary = build(arguments, folder)
    result = subprocess.run([binary] + options + ["+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                            capture_output=True, text=True)
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line.rstrip() for line in result.stdout.splitlines() if line.startswith("scan shift")]
    print("\n".join(lines))
    shifted = result.returncode == 0 and any(line.startswith("scan shift: PASS") for line in lines)
    if shifted and trace_passes:
        print(f"scan shift {arguments.top}: PASS")
        return
    print(f"scan shift {arguments.top}: FAIL" + ("" if shifted else ", in the simulation")
          + ("" if trace_passes else ", in the trace of the netlist"))
    sys.exit(1)


if __name__ == "__main__":
    main()
