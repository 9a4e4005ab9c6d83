// Register file in clk, served by the register port
module pme_csr_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [15:0]      access_data,
  output logic [31:0]      read_data,
  input  logic [7:0]       frame_error,
  output logic             iso,
  output logic             part_rst_n,
  output logic             pipe_enable,
  output logic [15:0]      norm_const,
  output logic             table_write,
  output logic [5:0]       table_index,
  output logic [5:0]       table_offset,
  input  logic [5:0]       table_read_offset
);

  localparam logic [31:0] DesignId = 32'h504D_4531;

  logic        msk_iso;
  logic        msk_part_rst;
  logic [15:0] norm_value;
  logic [7:0]  status;
  logic [7:0]  error_capture;
  logic [7:0]  error_carry;
  logic        partitions_running;
  logic [15:0] partition_norm;

  logic        write;
  logic        table_address;
  logic [7:0]  status_clear;
  logic [31:0] register_value;

  // Decode
  assign write = access & access_write;
  assign table_address = access_address[7:6] == 2'b01;
  assign status_clear = (write & (access_address == 8'h03)) ? access_data[7:0] : 8'd0;

  always_comb begin
    case (access_address)
      8'h00: register_value = DesignId;
      8'h01: register_value = {30'd0, msk_part_rst, msk_iso};
      8'h02: register_value = {16'd0, norm_value};
      8'h03: register_value = {24'd0, status};
      default: register_value = table_address ? {26'd0, table_read_offset} : 32'd0;
    endcase
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msk_iso <= 1'b1;
      msk_part_rst <= 1'b1;
      norm_value <= 16'h0040;
    end else if (write) begin
      if (access_address == 8'h01) begin
        msk_iso <= access_data[0];
        msk_part_rst <= access_data[1];
      end
      if (access_address == 8'h02) begin
        norm_value <= access_data[15:0];
      end
    end
  end

  // Framing errors, caught beside the clamps and carried here. An error
  // sets its bit even in the cycle that a write of one clears it.
  always_ff @(posedge clk) begin
    error_capture <= frame_error;
    error_carry <= error_capture;
    if (!rst_n) begin
      status <= 8'd0;
    end else begin
      status <= (status & ~status_clear) | error_carry;
    end
  end

  // Read data is held until the next access and is not reset
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= register_value;
    end
  end

  // Partition reset and pixel port enable, one register for both. ISO holds
  // the partitions in reset too, so a partition whose tile was cut, or whose
  // supply was off, always restarts from reset when its clamps open. The
  // constant is copied only under PART_RST or the core reset, so it never
  // changes under a running partition.
  always_ff @(posedge clk) begin
    partitions_running <= rst_n & ~msk_iso & ~msk_part_rst;
    if (!rst_n | msk_part_rst) begin
      partition_norm <= norm_value;
    end
  end

  assign iso = msk_iso;
  assign part_rst_n = partitions_running;
  assign pipe_enable = partitions_running;
  assign norm_const = partition_norm;
  assign table_write = write & table_address;
  assign table_index = access_address[5:0];
  assign table_offset = access_data[5:0];

endmodule
