module egress_entries (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        claim_valid,
  input  logic [4:0]  claim_entry,
  input  logic [10:0] claim_tag,
  input  logic [1:0]  claim_phase,

  input  logic        complete_valid,
  input  logic        complete_idle,
  input  logic        release_valid,
  input  logic [4:0]  held_entry,

  input  logic        free_valid,
  input  logic [4:0]  free_entry,

  output logic [31:0] occupied,

  input  logic [4:0]  lookup_entry,
  output logic        lookup_occupied,
  output logic        lookup_complete,
  output logic        lookup_idle,
  output logic [10:0] lookup_tag,
  output logic [1:0]  lookup_phase
);

  logic [31:0] complete;
  logic [31:0] idle;
  logic [12:0] label [32];

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic freed;
    logic claimed;
    logic released;
    logic completed;

    assign freed     = free_valid && free_entry == 5'(entry);
    assign claimed   = claim_valid && claim_entry == 5'(entry);
    assign released  = release_valid && held_entry == 5'(entry);
    assign completed = complete_valid && held_entry == 5'(entry);

    // the playout free wins over every receive update of the same entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[entry] <= 1'b0;
        complete[entry] <= 1'b0;
      end else if (freed) begin
        occupied[entry] <= 1'b0;
        complete[entry] <= 1'b0;
      end else if (claimed) begin
        occupied[entry] <= 1'b1;
        complete[entry] <= 1'b0;
      end else if (released) begin
        occupied[entry] <= 1'b0;
        complete[entry] <= 1'b0;
      end else if (completed) begin
        complete[entry] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (completed) begin
        idle[entry] <= complete_idle;
      end
    end

    port_gated_word #(
      .WIDTH (13)
    ) u_label (
      .clk         (clk),
      .enable      (claimed),
      .d           ({claim_tag, claim_phase}),
      .q           (label[entry])
    );
  end

  // playout lookup
  logic [15:0] selected;

  always_comb begin
    selected = 16'd0;
    for (int entry = 0; entry < 32; entry++) begin
      selected |= {occupied[entry], complete[entry], idle[entry], label[entry]} & {16{lookup_entry == 5'(entry)}};
    end
  end

  assign lookup_occupied = selected[15];
  assign lookup_complete = selected[14];
  assign lookup_idle     = selected[13];
  assign lookup_tag      = selected[12:2];
  assign lookup_phase    = selected[1:0];

endmodule
