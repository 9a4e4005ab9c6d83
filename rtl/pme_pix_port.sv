// Pixel port of one pipe, between its pins and its partition
//
// The pins are caught in a port register, and a two-entry skid buffer takes
// what is in flight when the partition stops, so pix_ready can come from a
// register. The transport register drives the partition and holds its pixel
// until pix_ready. We stop the port with a registered enable: while it is low
// the port refuses pixels and empties itself, so a cut tile is dropped whole.
module pme_pix_port (
  input  logic       clk,
  input  logic       run,
  input  logic       pix_valid,
  input  logic [9:0] pix_data,
  input  logic       pix_sot,
  input  logic       pix_eot,
  output logic       pix_ready,
  output logic       part_pix_valid,
  output logic [9:0] part_pix_data,
  output logic       part_pix_sot,
  output logic       part_pix_eot,
  input  logic       part_pix_ready
);

  logic        enable;
  logic        ready;
  logic        port_valid;
  logic [11:0] port_word;
  logic [1:0]  skid_count;
  logic [11:0] skid_head;
  logic [11:0] skid_tail;
  logic        out_valid;
  logic [11:0] out_word;

  logic        out_free;
  logic        skid_busy;
  logic        pop;
  logic        push;
  logic [1:0]  push_slot;
  logic [1:0]  count_next;
  logic        room;

  // Skid control
  assign out_free = ~out_valid | part_pix_ready;
  assign skid_busy = skid_count != 2'd0;
  assign pop = enable & out_free & skid_busy;
  assign push = enable & port_valid & ~(out_free & ~skid_busy);
  assign push_slot = skid_count - {1'b0, pop};
  assign count_next = enable ? skid_count + {1'b0, push} - {1'b0, pop} : 2'd0;

  // Ready at the pins promises room for the pixel in the port register and
  // for one more behind it, since the partition may stop in any cycle.
  assign room = (count_next == 2'd0) | (count_next == 2'd1 & ~ready);

  // Enable and pin registers
  always_ff @(posedge clk) begin
    enable <= run;
    ready <= run & room;
    port_valid <= pix_valid & ready;
    port_word <= {pix_eot, pix_sot, pix_data};
  end

  // Skid buffer
  always_ff @(posedge clk) begin
    skid_count <= count_next;
    if (pop) begin
      skid_head <= skid_tail;
    end
    if (push & push_slot == 2'd0) begin
      skid_head <= port_word;
    end
    if (push & push_slot == 2'd1) begin
      skid_tail <= port_word;
    end
  end

  // Transport to the partition
  always_ff @(posedge clk) begin
    out_valid <= run & enable & ((out_valid & ~part_pix_ready) | skid_busy | port_valid);
    if (out_free) begin
      out_word <= skid_busy ? skid_head : port_word;
    end
  end

  assign pix_ready = ready;
  assign part_pix_valid = out_valid;
  assign part_pix_data = out_word[9:0];
  assign part_pix_sot = out_word[10];
  assign part_pix_eot = out_word[11];

endmodule
