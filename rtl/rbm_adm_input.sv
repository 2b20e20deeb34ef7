// ============================================================================
// rbm_adm_input.sv : west request registers and ready flops
// ============================================================================

module rbm_adm_input
  import rbm_pkg::*;
#(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                     clk,
  input  logic                     rst_n_raw,
  input  logic                     live,
  input  logic                     req0_valid,
  output logic                     req0_ready,
  input  logic [HEADER_W-1:0]      req0_header,
  input  logic                     req1_valid,
  output logic                     req1_ready,
  input  logic [HEADER_W-1:0]      req1_header,
  input  logic [4:0]               queue_used,
  input  logic [1:0]               decide_count,
  input  logic [1:0]               update_count,
  output logic [1:0]               in_valid,
  output logic [1:0][HEADER_W-1:0] in_header
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // Pins go straight into flops. A request is accepted at an edge where valid
  // was high and the ready flop was high, so the ready value is carried along.
  logic [1:0]               pin_valid;
  logic [1:0]               pin_taken;
  logic [1:0][HEADER_W-1:0] pin_header;
  logic                     ready0;
  logic                     ready1;

  // The ready copy needs no reset: it follows the ready flops, which are
  // cleared at the first reset edge, and lookup drops anything before that.
  always_ff @(posedge clk) begin
    pin_valid[0]  <= req0_valid;
    pin_valid[1]  <= req1_valid;
    pin_header[0] <= req0_header;
    pin_header[1] <= req1_header;
    pin_taken     <= {ready1, ready0};
  end

  assign in_valid  = pin_valid & pin_taken;
  assign in_header = pin_header;

  // --------------------------------------------------------------------------
  // Retry queue credit
  // --------------------------------------------------------------------------
  // Every request can add one op to the retry queue in its update cycle, the
  // one after decide. The count covers ops queued, requests in the update
  // stage, decide and lookup, requests that the present ready may admit, and
  // two more for the next ready value.
  logic [5:0] committed;
  logic       ready_next;

  always_comb begin
    committed = 6'(queue_used) + 6'(update_count) + 6'(decide_count) + 6'(in_valid[0]) + 6'(in_valid[1]);
    if (ready0) begin
      committed = committed + 6'd2;
    end
  end

  assign ready_next = live & (committed + 6'd2 <= 6'(QUEUE_DEPTH));

  // --------------------------------------------------------------------------
  // Ready flops
  // --------------------------------------------------------------------------
  // Cleared by the unregistered reset pin so that they fall at the first edge
  // that samples it.
  always_ff @(posedge clk) begin
    if (!rst_n_raw) begin
      ready0 <= 1'b0;
      ready1 <= 1'b0;
    end else begin
      ready0 <= ready_next;
      ready1 <= ready_next;
    end
  end

  assign req0_ready = ready0;
  assign req1_ready = ready1;

endmodule
