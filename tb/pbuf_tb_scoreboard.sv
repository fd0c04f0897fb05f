// ----------------------------------------------------------------------
// pbuf_tb_scoreboard.sv
// Packet, page and page-record scoreboard
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package pbuf_tb_scoreboard;

  import pbuf_tb_pkg::*;

  localparam int PAGES        = 512;
  localparam int PACKET_SLOTS = 65536;
  localparam int RECORD_SLOTS = 65536;
  localparam int COUNT_MAX    = 65535;

  // ---- Packets -------------------------------------------------------
  int packet_total;
  int packet_cells    [PACKET_SLOTS];
  int packet_copies   [PACKET_SLOTS];
  int packet_accepted [PACKET_SLOTS];
  int packet_records  [PACKET_SLOTS];
  int packet_base     [PACKET_SLOTS];

  // ---- Pages ---------------------------------------------------------
  bit page_live   [PAGES];
  int page_packet [PAGES];
  int page_index  [PAGES];
  int page_cells  [PAGES];
  int page_credit [PAGES];
  int page_count  [PAGES];
  bit page_last   [PAGES];
  int page_edge   [PAGES];
  int live_pages;

  // ---- Page records --------------------------------------------------
  int record_page [RECORD_SLOTS];
  int record_total;
  int order       [PACKET_SLOTS];
  int order_head;
  int order_tail;
  int order_page;
  bit drain_mode;
  bit bank_window;
  int bank_records [4];

  // ---- Register models -----------------------------------------------
  int dropped;
  int discarded;
  int copies_accepted;

  // ---- Slots and sizes -----------------------------------------------
  function automatic int slot(int packet);
    return packet & (PACKET_SLOTS - 1);
  endfunction

  function automatic int pages_of(int cells);
    return (cells + 3) / 4;
  endfunction

  function automatic int packet_page(int packet, int index);
    return record_page[(packet_base[slot(packet)] + index) & (RECORD_SLOTS - 1)];
  endfunction

  function automatic int packet_head(int packet);
    return packet_page(packet, 0);
  endfunction

  function automatic int packet_pages(int packet);
    return pages_of(packet_cells[slot(packet)]);
  endfunction

  function automatic bit page_recorded(int packet, int index);
    return packet_records[slot(packet)] > index;
  endfunction

  // ---- Core reset ----------------------------------------------------
  function automatic void clear();
    for (int page = 0; page < PAGES; page++) begin
      page_live[page]   = 0;
      page_packet[page] = -1;
      page_index[page]  = 0;
      page_cells[page]  = 0;
      page_credit[page] = 0;
      page_count[page]  = 0;
      page_last[page]   = 0;
      page_edge[page]   = 0;
    end
    live_pages      = 0;
    order_head      = 0;
    order_tail      = 0;
    order_page      = 0;
    drain_mode      = 0;
    bank_window     = 0;
    dropped         = 0;
    discarded       = 0;
    copies_accepted = 0;
    for (int bank = 0; bank < 4; bank++)
      bank_records[bank] = 0;
  endfunction

  function automatic void start();
    packet_total = 0;
    record_total = 0;
    clear();
  endfunction

  // ---- Packets and cells ---------------------------------------------
  function automatic int new_packet(int cells, int copies);
    int packet;
    int index;
    packet = packet_total;
    packet_total++;
    index = slot(packet);
    packet_cells[index]    = cells;
    packet_copies[index]   = copies;
    packet_accepted[index] = 0;
    packet_records[index]  = 0;
    packet_base[index]     = 0;
    return packet;
  endfunction

  function automatic void cell_accepted(int packet);
    int index;
    index = slot(packet);
    if (packet_accepted[index] == 0 && packet_copies[index] != 0) begin
      order[order_tail & (PACKET_SLOTS - 1)] = packet;
      order_tail++;
    end
    packet_accepted[index]++;
    copies_accepted += packet_copies[index];
    if (packet_accepted[index] == packet_cells[index] && packet_copies[index] == 0 && discarded < COUNT_MAX)
      discarded++;
  endfunction

  function automatic bit records_caught_up();
    return order_head == order_tail;
  endfunction

  // ---- Queue-manager records -----------------------------------------
  // During an MBIST drain a packet may end early. A cut at a page boundary
  // shows when the next record belongs to a later packet, and a cut inside
  // a page gives a record that holds only the cells accepted. The eop bit
  // of a packet cut this way is not checked.
  function automatic void record_seen(int page, int cells_field, bit sop, bit eop, int copies, int cycle);
    int  packet;
    int  index;
    int  page_number;
    int  total;
    int  accepted;
    int  available;
    int  expect_cells;
    bit  cut;
    bit  open_end;

    forever begin
      if (order_head == order_tail) begin
        fail($sformatf("queue-manager record for page %0d with no accepted page waiting for one", page));
        return;
      end
      packet      = order[order_head & (PACKET_SLOTS - 1)];
      index       = slot(packet);
      page_number = order_page;
      available   = packet_accepted[index] - 4 * page_number;
      if (available > 0 || !drain_mode || page_number == 0)
        break;
      page_last[record_page[(record_total - 1) & (RECORD_SLOTS - 1)]] = 1;
      order_head++;
      order_page = 0;
    end

    total        = packet_cells[index];
    accepted     = packet_accepted[index];
    expect_cells = (total - 4 * page_number) < 4 ? total - 4 * page_number : 4;
    open_end     = drain_mode && accepted < total;
    cut          = 0;

    if (available <= 0) begin
      fail($sformatf("record for page %0d (packet %0d page %0d) before any of its cells was accepted",
                     page, packet, page_number));
      return;
    end
    if (available < expect_cells) begin
      if (!drain_mode) begin
        fail($sformatf("record for page %0d (packet %0d page %0d) before its last cell was accepted",
                       page, packet, page_number));
        return;
      end
      expect_cells = available;
      cut          = 1;
    end

    if (cells_field != expect_cells - 1)
      fail($sformatf("record page %0d: qm_cells %0d, expected %0d (packet %0d page %0d of %0d cells)",
                     page, cells_field, expect_cells - 1, packet, page_number, total));
    if (sop != (page_number == 0))
      fail($sformatf("record page %0d: qm_sop %0d on packet %0d page %0d", page, sop, packet, page_number));
    if (!open_end && eop != (page_number == pages_of(total) - 1))
      fail($sformatf("record page %0d: qm_eop %0d on packet %0d page %0d of %0d",
                     page, eop, packet, page_number, pages_of(total)));
    if (copies != packet_copies[index])
      fail($sformatf("record page %0d: qm_copies %0d, expected %0d (packet %0d)",
                     page, copies, packet_copies[index], packet));
    if (page_live[page])
      fail($sformatf("page %0d handed out again while live (packet %0d page %0d, credited %0d of %0d copies)",
                     page, page_packet[page], page_index[page], page_credit[page], page_count[page]));

    // Allocate in the model
    if (!page_live[page])
      live_pages++;
    page_live[page]   = 1;
    page_packet[page] = packet;
    page_index[page]  = page_number;
    page_cells[page]  = expect_cells;
    page_credit[page] = 0;
    page_count[page]  = packet_copies[index];
    page_last[page]   = cut || page_number == pages_of(total) - 1;
    page_edge[page]   = cycle;
    if (page_number == 0)
      packet_base[index] = record_total & (RECORD_SLOTS - 1);
    record_page[record_total & (RECORD_SLOTS - 1)] = page;
    record_total++;
    packet_records[index]++;
    if (bank_window)
      bank_records[page & 3]++;

    // Advance to the next expected page
    order_page++;
    if (cut || order_page == pages_of(total)) begin
      order_head++;
      order_page = 0;
    end
  endfunction

  // ---- Span records and reclaim --------------------------------------
  function automatic void count_dropped();
    if (dropped < COUNT_MAX)
      dropped++;
  endfunction

  function automatic void credit(int page);
    page_credit[page]++;
    if (page_credit[page] == page_count[page]) begin
      page_live[page] = 0;
      live_pages--;
    end else if (page_credit[page] > page_count[page]) begin
      fail($sformatf("bench sent more span records for page %0d than its %0d copies", page, page_count[page]));
    end
  endfunction

  // A record is applied when it is accepted. The slice frees its pages
  // later, so it can never reuse a page before the model has freed it.
  function automatic void span_accepted(int head, int pages);
    int page;
    int packet;
    if (pages == 0 || !page_live[head]) begin
      count_dropped();
      return;
    end
    page   = head;
    packet = page_packet[head];
    for (int step = 0; step < pages; step++) begin
      credit(page);
      if (page_last[page]) begin
        if (step < pages - 1)
          count_dropped();
        break;
      end
      page = packet_page(packet, page_index[page] + 1);
    end
  endfunction

endpackage
