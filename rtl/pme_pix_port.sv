// Pixel port of one pipe, between its pins and its partition
//
// The pins are caught in a port register, and a two-entry skid buffer takes
// what is in flight when the partition stops, so pix_ready can come from a
// register. Beside the partition a two-entry transport buffer drives the
// partition's inputs. It registers the partition's pix_ready and learns one
// cycle late whether its pixel was taken, so every decision of the port rests
// on registers and no partition pin reaches the skid control in one cycle.
// We stop the port with a registered enable: while it is low the port refuses
// pixels and empties itself, so a cut tile is dropped whole.
// The module is kept whole through synthesis: flattened, the eight ports'
// enable registers, which all load the same run bit, were merged into one,
// and that one register drove every pipe's skid control across the die.
(* keep_hierarchy *)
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

  logic [11:0] carry_word [2];
  logic        carry_head;
  logic        carry_some;
  logic        carry_full;
  logic        offered;
  logic        part_ready;

  logic        taken;
  logic        head;
  logic        some;
  logic        full;
  logic        room;
  logic        load;
  logic        load_slot;
  logic [11:0] load_word;

  logic        skid_busy;
  logic        pop;
  logic        push;
  logic [1:0]  push_slot;
  logic [1:0]  count_next;
  logic        pin_room;

  // Transport occupancy after last cycle's transfer, which the registered
  // ready reveals only now. A pixel offered in the cycle before stays held
  // while taken is low.
  assign taken = offered & part_ready;
  assign head = carry_head ^ taken;
  assign full = carry_full & ~taken;
  assign some = carry_full | (carry_some & ~taken);
  assign room = ~full;

  // Skid control
  assign skid_busy = skid_count != 2'd0;
  assign pop = enable & room & skid_busy;
  assign push = enable & port_valid & ~(room & ~skid_busy);
  assign push_slot = skid_count - {1'b0, pop};
  assign count_next = enable ? skid_count + {1'b0, push} - {1'b0, pop} : 2'd0;

  // Ready at the pins promises room for the pixel in the port register and
  // for one more behind it, since the transport may stop in any cycle.
  assign pin_room = (count_next == 2'd0) | (count_next == 2'd1 & ~ready);

  // Enable and pin registers
  always_ff @(posedge clk) begin
    enable <= run;
    ready <= run & pin_room;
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

  // Transport buffer
  // The free entry is written in every cycle with room, pixel or not, and
  // only a load counts it.
  assign load = enable & room & (skid_busy | port_valid);
  assign load_slot = head ^ some;
  assign load_word = skid_busy ? skid_head : port_word;

  always_ff @(posedge clk) begin
    if (room) begin
      carry_word[load_slot] <= load_word;
    end
    part_ready <= part_pix_ready;
    if (!run) begin
      carry_head <= 1'b0;
      carry_some <= 1'b0;
      carry_full <= 1'b0;
      offered <= 1'b0;
    end else begin
      carry_head <= head;
      carry_some <= some | load;
      carry_full <= full | (some & load);
      offered <= some;
    end
  end

  assign pix_ready = ready;
  assign part_pix_valid = some;
  assign part_pix_data = carry_word[head][9:0];
  assign part_pix_sot = carry_word[head][10];
  assign part_pix_eot = carry_word[head][11];

endmodule
