// QP mapper shared by the eight pipes
//
// Each partition's block energy is caught after its clamp and carried to the
// mapper, where a round-robin arbiter takes one block a cycle. The energy's
// leading one and the two bits below it give a table index, and the table
// gives the signed QP offset, which is carried back to the pipe's pins. Seven
// register stages separate a partition's blk_valid register from qp_valid.
// The partition's start-of-tile mark rides with its block to qp_sot, so the
// pipe can find the first offset of each tile after a cut one.
module pme_qp_map (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       blk_valid,
  input  logic [7:0][13:0] blk_energy,
  input  logic [7:0]       blk_sot,
  input  logic             table_write,
  input  logic [5:0]       table_write_index,
  input  logic [5:0]       table_write_offset,
  input  logic [5:0]       table_read_index,
  output logic [5:0]       table_read_offset,
  output logic [7:0]       qp_valid,
  output logic [7:0][5:0]  qp_offset,
  output logic [7:0]       qp_sot
);

  // Table index of a block energy: 0 for no energy, else 4p + f + 1
  function automatic logic [5:0] energy_index(input logic [13:0] energy);
    logic [15:0] padded;
    logic [5:0]  index;
    padded = {energy, 2'b00};
    index = 6'd0;
    for (int p = 0; p < 14; p++) begin
      if (energy[p]) begin
        index = {p[3:0], padded[p+1], padded[p]} + 6'd1;
      end
    end
    return index;
  endfunction

  function automatic logic [7:0] lowest_one(input logic [7:0] bits);
    logic [7:0] lowest;
    logic       seen;
    seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      lowest[k] = bits[k] & ~seen;
      seen = seen | bits[k];
    end
    return lowest;
  endfunction

  logic [7:0]       capture_valid;
  logic [7:0][13:0] capture_energy;
  logic [7:0]       capture_sot;
  logic [7:0]       carry_valid;
  logic [7:0][13:0] carry_energy;
  logic [7:0]       carry_sot;
  logic [7:0]       pending_valid;
  logic [7:0][13:0] pending_energy;
  logic [7:0]       pending_sot;
  logic [7:0]       priority_mask;

  logic [7:0]       request;
  logic [7:0][13:0] request_energy;
  logic [7:0]       request_sot;
  logic [7:0]       masked;
  logic [7:0]       grant;

  logic [7:0]       granted;
  logic [13:0]      granted_energy;
  logic             granted_sot;
  logic [7:0]       index_pipe;
  logic [5:0]       index;
  logic             index_sot;
  logic [7:0]       offset_valid;
  logic [5:0]       offset;
  logic             offset_sot;
  logic [7:0]       return_valid;
  logic [7:0][5:0]  return_offset;
  logic [7:0]       return_sot;
  logic [7:0]       out_valid;
  logic [7:0][5:0]  out_offset;
  logic [7:0]       out_sot;

  logic [5:0]       table_offset [64];

  // Capture after the clamps, then transport to the mapper. The partition
  // holds blk_sot between blocks, so it is taken only with blk_valid.
  always_ff @(posedge clk) begin
    capture_valid <= blk_valid;
    capture_energy <= blk_energy;
    capture_sot <= blk_sot & blk_valid;
    carry_valid <= capture_valid;
    carry_energy <= capture_energy;
    carry_sot <= capture_sot;
  end

  // Requests
  // A block that loses arbitration waits in its pending register. It is
  // granted within seven cycles, before its partition can send the next one.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      request[k] = carry_valid[k] | pending_valid[k];
      request_energy[k] = pending_valid[k] ? pending_energy[k] : carry_energy[k];
      request_sot[k] = pending_valid[k] ? pending_sot[k] : carry_sot[k];
    end
  end

  // Round-robin grant: the lowest request at or above the mask, else the
  // lowest request. Both searches run side by side to keep the path short.
  assign masked = request & priority_mask;
  assign grant = (masked != 8'd0) ? lowest_one(masked) : lowest_one(request);

  always_ff @(posedge clk) begin
    pending_energy <= request_energy;
    pending_sot <= request_sot;
    if (!rst_n) begin
      pending_valid <= 8'd0;
      priority_mask <= 8'd0;
    end else begin
      pending_valid <= request & ~grant;
      if (request != 8'd0) begin
        priority_mask <= ~(grant | (grant - 8'd1));
      end
    end
  end

  // Arbitration, index and table stages
  // The arbitration register keeps only the grant. The granted energy is
  // taken in the next cycle from the pending registers, which load every
  // request's energy in every cycle, so the energy mux leaves the grant path.
  always_comb begin
    granted_energy = 14'd0;
    for (int k = 0; k < 8; k++) begin
      granted_energy = granted_energy | (pending_energy[k] & {14{granted[k]}});
    end
  end

  assign granted_sot = (pending_sot & granted) != 8'd0;

  always_ff @(posedge clk) begin
    granted <= grant;
    index_pipe <= granted;
    index <= energy_index(granted_energy);
    index_sot <= granted_sot;
    offset_valid <= index_pipe;
    offset <= table_offset[index];
    offset_sot <= index_sot;
  end

  // Offset table, written through the register port
  always_ff @(posedge clk) begin
    for (int n = 0; n < 64; n++) begin
      if (!rst_n) begin
        table_offset[n] <= 6'((n >> 2) - 8);
      end else if (table_write & (table_write_index == 6'(n))) begin
        table_offset[n] <= table_write_offset;
      end
    end
  end

  assign table_read_offset = table_offset[table_read_index];

  // Transport back to each pipe, then the output registers at the pins
  always_ff @(posedge clk) begin
    return_valid <= offset_valid;
    return_sot <= offset_valid & {8{offset_sot}};
    for (int k = 0; k < 8; k++) begin
      if (offset_valid[k]) begin
        return_offset[k] <= offset;
      end
    end
    out_valid <= rst_n ? return_valid : 8'd0;
    out_sot <= rst_n ? return_sot : 8'd0;
    out_offset <= return_offset;
  end

  assign qp_valid = out_valid;
  assign qp_offset = out_offset;
  assign qp_sot = out_sot;

endmodule
