// Register port handshake between csr_clk and clk
//
// The front end in csr_clk catches the four-phase request, holds address and
// data, and passes a request level into clk through a synchronizer. The core
// half makes one access and raises an acknowledge level, which comes back
// through a synchronizer and is shown on csr_ack with the read data. Either
// reset clears both halves, so csr_ack stays low while either domain is in
// reset, and a request still high afterwards starts a new access. An access
// whose request falls before its acknowledge (the master counted it done
// before the reset) ends without one, and the next request's address and
// data are taken afresh.
module pme_csr_port (
  input  logic        csr_clk,
  input  logic        port_rst_n,
  input  logic        core_rst_csr_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        port_rst_core_n,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_data,
  input  logic [31:0] read_data
);

  logic        front_active;
  logic        request_pin;
  logic        request;
  logic        acknowledge;
  logic        idle;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [15:0] hold_data;
  logic [31:0] answer;
  logic        ack_seen;
  logic        start;
  logic        stale;

  logic        core_active;
  logic        request_seen;
  logic        core_ack;

  // Front end
  assign front_active = port_rst_n & core_rst_csr_n;
  assign idle = ~request & ~acknowledge;
  assign start = idle & request_pin & ~ack_seen & ~stale;

  // stale: csr_req was low at an edge since the running access started, so
  // that access ends without an acknowledge, and the address and data are
  // taken again before the next request starts. csr_ack rises only with
  // csr_req high at that edge.
  always_ff @(posedge csr_clk) begin
    request_pin <= csr_req;
    if (!front_active) begin
      request <= 1'b0;
      acknowledge <= 1'b0;
      stale <= 1'b0;
    end else begin
      request <= start | (request & ~ack_seen);
      acknowledge <= (request & ack_seen & csr_req & ~stale)
                   | (acknowledge & (request_pin | ack_seen));
      stale <= ((start | request) & ~csr_req) | (stale & ~(idle & request_pin));
    end
  end

  // Address and data are taken while the port is idle and the request was
  // low a cycle ago, or once more after a stale access, so they are steady
  // for a csr_clk cycle before the request level leaves. They are never
  // reset. No register has a field above bit 15, so the upper write data is
  // not kept.
  always_ff @(posedge csr_clk) begin
    if (idle & (~request_pin | stale)) begin
      hold_write <= csr_we;
      hold_address <= csr_addr;
      hold_data <= csr_wdata[15:0];
    end
    if (request & ack_seen) begin
      answer <= read_data;
    end
  end

  pme_sync u_ack_sync (
    .clk (csr_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  assign csr_ack = acknowledge;
  assign csr_rdata = answer;

  // Core half
  assign core_active = core_rst_n & port_rst_core_n;

  pme_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge clk) begin
    core_ack <= core_active & request_seen;
  end

  assign access = core_active & request_seen & ~core_ack;
  assign access_write = hold_write;
  assign access_address = hold_address;
  assign access_data = hold_data;

endmodule
