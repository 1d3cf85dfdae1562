module pdu_csr
  import pdu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic service_rst_clk,
  input  logic service_clk,
  input  logic service_rst_sync,

  input  logic csr_req,
  input  logic csr_write,
  input  logic [3:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  input  logic write_conflict,
  input  logic idle,
  output logic hold_issue
);

  // service reset, stretched so that the clk side is idle before a new request
  logic service_rst;
  logic [1:0] service_stretch;

  always_ff @(posedge service_clk) begin
    if (service_rst_sync) begin
      service_rst <= 1'b1;
      service_stretch <= 2'd3;
    end else begin
      service_rst <= service_stretch != 2'd0;
      if (service_stretch != 2'd0) begin
        service_stretch <= service_stretch - 2'd1;
      end
    end
  end

  // service side port registers
  logic request_port;
  logic write_port;
  logic [3:0] address_port;
  logic [1:0] data_port;

  always_ff @(posedge service_clk) begin
    request_port <= csr_req;
    write_port <= csr_write;
    address_port <= csr_addr;
    data_port <= csr_wdata[1:0];
  end

  // request and access fields
  logic request;
  logic access_write;
  logic [3:0] access_address;

  // bit 1 is the next revision's CONTROL bit, which a metal change connects,
  // so its flop is kept although nothing reads it in this revision
  (* keep *) logic [1:0] access_data;

  always_ff @(posedge service_clk) begin
    if (service_rst) begin
      request <= 1'b0;
    end else begin
      request <= request_port;
    end
  end

  // the access fields load only while no request is registered, so they stay
  // still while the clk side may sample them, whatever the pins do in a reset
  always_ff @(posedge service_clk) begin
    if (!request) begin
      access_write <= write_port;
      access_address <= address_port;
      access_data <= data_port;
    end
  end

  // clk side handshake, reset by the service reset alone
  logic request_clk;
  logic acknowledge;
  logic access;

  pdu_sync u_request_sync (
    .clk(clk),
    .rst(service_rst_clk),
    .async_in(request),
    .sync_out(request_clk)
  );

  assign access = request_clk && !acknowledge && !rst;

  always_ff @(posedge clk) begin
    if (service_rst_clk) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_clk && (acknowledge || !rst);
    end
  end

  // control and status registers
  logic write_control;
  logic write_status;
  logic conflict_seen;
  logic [31:0] read_value;
  logic [31:0] read_hold;

  assign write_control = access && access_write && access_address == CSR_CONTROL;
  assign write_status = access && access_write && access_address == CSR_STATUS;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_issue <= 1'b0;
      conflict_seen <= 1'b0;
    end else begin
      if (write_control) begin
        hold_issue <= access_data[0];
      end
      if (write_conflict) begin
        conflict_seen <= 1'b1;
      end else if (write_status && access_data[0]) begin
        conflict_seen <= 1'b0;
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (access_address == CSR_CONTROL) begin
      read_value[0] = hold_issue;
    end
    if (access_address == CSR_STATUS) begin
      read_value[0] = conflict_seen;
      read_value[1] = idle;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= read_value;
    end
  end

  // service side acknowledge and read data
  logic acknowledge_service;

  pdu_sync u_acknowledge_sync (
    .clk(service_clk),
    .rst(service_rst),
    .async_in(acknowledge),
    .sync_out(acknowledge_service)
  );

  always_ff @(posedge service_clk) begin
    if (service_rst) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= acknowledge_service;
    end
  end

  // read_hold is stable from the edge that raised acknowledge until the next access
  always_ff @(posedge service_clk) begin
    if (acknowledge_service && !csr_ack) begin
      csr_rdata <= read_hold;
    end
  end

endmodule
