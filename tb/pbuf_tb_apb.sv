// ----------------------------------------------------------------------
// pbuf_tb_apb.sv
// APB3 master driver for register access
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module pbuf_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import pbuf_tb_pkg::*;

  localparam real PERIOD_NS  = 10.0;
  localparam int  WAIT_LIMIT = 16;

  int  done_edge;
  int  wait_states;
  int  reset_edges;
  bit  reset_reported;
  real bus_free_time;

  initial begin
    paddr          = '0;
    psel           = 0;
    penable        = 0;
    pwrite         = 0;
    pwdata         = '0;
    done_edge      = 0;
    wait_states    = 0;
    reset_edges    = 0;
    reset_reported = 0;
    bus_free_time  = -1.0;
  end

  // ---- pready held low in reset --------------------------------------
  always @(posedge pclk) begin
    if (!presetn)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;
  end

  always @(negedge pclk) begin
    if (!presetn && reset_edges >= 4 && pready !== 1'b0 && !reset_reported) begin
      reset_reported = 1;
      fail("pready is not 0 while presetn is held low");
    end
    if (presetn)
      reset_reported = 0;
  end

  // ---- Requests from the sequence ------------------------------------
  // Callers hand a transfer to the one bus process below and wait, which
  // keeps the bus sequence in one place instead of at every call site.
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic        response_error;
  event        request_event;
  event        response_event;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    request_write   = write;
    request_address = address;
    request_data    = data;
    -> request_event;
    @(response_event);
    read_data = response_data;
    error     = response_error;
  endtask

  // ---- Bus process ---------------------------------------------------
  // Inputs change on the falling edge and pready, prdata and pslverr are
  // read 1 ns ahead of the rising edge, away from every clock edge.
  always begin
    logic ready;
    int   waits;

    @(request_event);
    if ($realtime != bus_free_time)
      @(negedge pclk);
    psel    = 1;
    penable = 0;
    pwrite  = request_write;
    paddr   = request_address;
    pwdata  = request_write ? request_data : random32();

    @(negedge pclk);
    penable = 1;
    waits   = 0;
    forever begin
      #(PERIOD_NS / 2.0 - 1.0);
      ready          = pready;
      response_data  = prdata;
      response_error = pslverr;
      @(posedge pclk);
      if (ready === 1'b1)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%03h: no pready within %0d cycles", request_write ? "write" : "read",
                       request_address, WAIT_LIMIT));
        break;
      end
      @(negedge pclk);
    end
    done_edge   = clk_edges;
    wait_states = waits;

    @(negedge pclk);
    psel          = 0;
    penable       = 0;
    paddr         = 12'(random32());
    pwdata        = random32();
    bus_free_time = $realtime;
    -> response_event;
  end

endmodule
