// Coarse line store grant: octave 1, else octave 2, else octave 3
//
// Requests and line addresses come from registers, so the grant, the address select and
// the SRAM address pin form one short path.
module pme_oct_sched (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  input  logic       octave1_request,
  input  logic [7:0] octave1_address,
  input  logic       octave2_request,
  input  logic [7:0] octave2_address,
  input  logic       octave3_request,
  input  logic [7:0] octave3_address,
  output logic       read_enable,
  output logic [7:0] read_address
);
  logic grant2;
  logic grant3;

  assign grant2 = octave2_request && !octave1_request;
  assign grant3 = octave3_request && !octave1_request && !octave2_request;

  assign read_enable = step && (octave1_request || octave2_request || octave3_request);
  assign read_address = ({8{octave1_request}} & octave1_address)
                      | ({8{grant2}} & octave2_address)
                      | ({8{grant3}} & octave3_address);

  // The octave sweeps are timed to leave each other's steps free, so a refusal is a fault.
  // Checks start at the first reset, as every register starts at random.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  always_ff @(posedge clk)
    if (checking && rst_n) begin
      assert (step !== 1'b1 || octave1_request !== 1'b1 || (octave2_request !== 1'b1 && octave3_request !== 1'b1));
      assert (step !== 1'b1 || octave2_request !== 1'b1 || octave3_request !== 1'b1);
    end
endmodule
