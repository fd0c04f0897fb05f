// ----------------------------------------------------------------------
// pbuf_tb_ingress.sv
// Ingress cell driver
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package pbuf_tb_ingress;

  import pbuf_tb_pkg::*;
  import pbuf_tb_scoreboard::*;

  localparam int QUEUE_SLOTS = 65536;

  int waiting [QUEUE_SLOTS];
  int queue_head;
  int queue_tail;
  int gap_percent;

  bit presenting;
  int current_packet;
  int current_cell;
  int stall_cycles;
  int accepted_cells;
  int window_cells;

  // ---- Control -------------------------------------------------------
  function automatic void clear();
    queue_head   = 0;
    queue_tail   = 0;
    gap_percent  = 0;
    presenting   = 0;
    stall_cycles = 0;
  endfunction

  function automatic void start();
    clear();
    accepted_cells = 0;
    window_cells   = 0;
  endfunction

  function automatic void push(int packet);
    waiting[queue_tail & (QUEUE_SLOTS - 1)] = packet;
    queue_tail++;
  endfunction

  function automatic int pending();
    return queue_tail - queue_head;
  endfunction

  // ---- Drive before the edge -----------------------------------------
  function automatic void drive(output logic valid, output logic [255:0] data,
                                output logic sop, output logic eop, output logic [4:0] copies);
    int index;
    if (!presenting && queue_head != queue_tail) begin
      if (gap_percent == 0 || random_range(0, 99) >= gap_percent) begin
        presenting     = 1;
        current_packet = waiting[queue_head & (QUEUE_SLOTS - 1)];
        current_cell   = packet_accepted[slot(current_packet)];
      end
    end

    if (!presenting) begin
      valid  = 0;
      data   = junk256();
      sop    = random32() % 2;
      eop    = random32() % 2;
      copies = random32() % 32;
      return;
    end

    // Copies only count on the first cell, so the others carry noise
    index  = slot(current_packet);
    valid  = 1;
    data   = cell_data(current_packet, current_cell);
    sop    = current_cell == 0;
    eop    = current_cell == packet_cells[index] - 1;
    copies = sop ? 5'(packet_copies[index]) : 5'(random32());
  endfunction

  // ---- Handshake at the edge -----------------------------------------
  function automatic void accept(logic ready, bit in_window);
    if (!presenting)
      return;
    if (!ready) begin
      stall_cycles++;
      return;
    end
    stall_cycles = 0;
    presenting   = 0;
    cell_accepted(current_packet);
    accepted_cells++;
    if (in_window)
      window_cells++;
    if (packet_accepted[slot(current_packet)] == packet_cells[slot(current_packet)])
      queue_head++;
  endfunction

endpackage
