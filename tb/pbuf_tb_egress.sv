// ----------------------------------------------------------------------
// pbuf_tb_egress.sv
// Egress group model, read checks and span records
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package pbuf_tb_egress;

  import pbuf_tb_pkg::*;
  import pbuf_tb_scoreboard::*;

  localparam int GROUPS       = 4;
  localparam int TAGS         = 64;
  localparam int JOB_SLOTS    = 16384;
  localparam int SPAN_SLOTS   = 4096;
  localparam int PARK_SLOTS   = 4096;
  localparam int DIRECT_SLOTS = 256;
  localparam int LATENCY      = 6;
  localparam int READ_TIMEOUT = 2000;

  // ==== State =========================================================

  // ---- Copy jobs -----------------------------------------------------
  int job_packet   [GROUPS][JOB_SLOTS];
  int job_next     [GROUPS][JOB_SLOTS];
  int job_returned [GROUPS][JOB_SLOTS];
  int job_tail     [GROUPS];
  int job_request  [GROUPS];
  int jobs_open    [GROUPS];
  bit job_pause    [GROUPS];
  int job_reads_returned;

  // ---- Span records --------------------------------------------------
  int span_head       [GROUPS][SPAN_SLOTS];
  int span_pages      [GROUPS][SPAN_SLOTS];
  int span_not_before [GROUPS][SPAN_SLOTS];
  int span_first      [GROUPS];
  int span_last       [GROUPS];
  bit span_presenting [GROUPS];
  int span_delay      [GROUPS];
  int span_stalls     [GROUPS];
  int spans_accepted;

  // ---- Parked span records -------------------------------------------
  bit hold_all;
  bit hold_page   [PAGES];
  int park_group  [PARK_SLOTS];
  int park_packet [PARK_SLOTS];
  int park_count;

  // ---- Directed and filler reads -------------------------------------
  int direct_page   [GROUPS][DIRECT_SLOTS];
  int direct_cell   [GROUPS][DIRECT_SLOTS];
  int direct_packet [GROUPS][DIRECT_SLOTS];
  int direct_index  [GROUPS][DIRECT_SLOTS];
  int direct_first  [GROUPS];
  int direct_last   [GROUPS];
  bit filler_on     [GROUPS];
  int filler_period;
  int filler_active;
  int filler_bank;
  int filler_list   [PAGES];
  int filler_count;

  // ---- Presented requests --------------------------------------------
  bit request_presenting [GROUPS];
  int request_page       [GROUPS];
  int request_cell       [GROUPS];
  int request_tag        [GROUPS];
  int request_packet     [GROUPS];
  int request_index      [GROUPS];
  int request_job        [GROUPS];
  int request_stalls     [GROUPS];

  // ---- Outstanding reads ---------------------------------------------
  bit out_valid   [GROUPS][TAGS];
  int out_page    [GROUPS][TAGS];
  int out_cell    [GROUPS][TAGS];
  int out_packet  [GROUPS][TAGS];
  int out_index   [GROUPS][TAGS];
  int out_edge    [GROUPS][TAGS];
  int out_bank    [GROUPS][TAGS];
  int out_job     [GROUPS][TAGS];
  bit out_clean   [GROUPS][TAGS];
  bit out_late    [GROUPS][TAGS];
  int tag_ring    [GROUPS][TAGS];
  int tag_first   [GROUPS];
  int tag_count   [GROUPS];
  int bank_order       [GROUPS][4][TAGS];
  int bank_order_count [GROUPS][4];
  int out_total        [GROUPS];
  int unclean_bank     [4];
  int unclean_group    [GROUPS];
  int out_page_count   [GROUPS][PAGES];
  int last_return      [GROUPS][PAGES];

  // ---- Statistics ----------------------------------------------------
  int reads_returned;
  int window_reads;
  int clean_reads;
  int latency_max_clean;
  int latency_max;

  // ==== Control =======================================================

  function automatic void clear();
    for (int group = 0; group < GROUPS; group++) begin
      job_tail[group]           = 0;
      job_request[group]        = 0;
      jobs_open[group]          = 0;
      job_pause[group]          = 0;
      span_first[group]         = 0;
      span_last[group]          = 0;
      span_presenting[group]    = 0;
      span_delay[group]         = 0;
      span_stalls[group]        = 0;
      request_stalls[group]     = 0;
      direct_first[group]       = 0;
      direct_last[group]        = 0;
      filler_on[group]          = 0;
      request_presenting[group] = 0;
      tag_first[group]          = 0;
      tag_count[group]          = TAGS;
      out_total[group]          = 0;
      unclean_group[group]      = 0;
      for (int tag = 0; tag < TAGS; tag++) begin
        out_valid[group][tag] = 0;
        out_late[group][tag]  = 0;
        tag_ring[group][tag]  = tag;
      end
      for (int bank = 0; bank < 4; bank++)
        bank_order_count[group][bank] = 0;
      for (int page = 0; page < PAGES; page++) begin
        out_page_count[group][page] = 0;
        last_return[group][page]    = -1;
      end
    end
    for (int bank = 0; bank < 4; bank++)
      unclean_bank[bank] = 0;
    for (int page = 0; page < PAGES; page++)
      hold_page[page] = 0;
    hold_all           = 0;
    park_count         = 0;
    filler_count       = 0;
    filler_period      = 1;
    filler_active      = 1;
    filler_bank        = -1;
    job_reads_returned = 0;
  endfunction

  function automatic void start();
    clear();
    spans_accepted    = 0;
    reads_returned    = 0;
    window_reads      = 0;
    clean_reads       = 0;
    latency_max_clean = 0;
    latency_max       = 0;
  endfunction

  function automatic void assign_copy(int packet, int group);
    int index;
    index = job_tail[group] & (JOB_SLOTS - 1);
    job_packet[group][index]   = packet;
    job_next[group][index]     = 0;
    job_returned[group][index] = 0;
    job_tail[group]++;
    jobs_open[group]++;
  endfunction

  function automatic void direct_read(int group, int page, int cell_number, int packet, int index);
    int position;
    position = direct_last[group] & (DIRECT_SLOTS - 1);
    direct_page[group][position]   = page;
    direct_cell[group][position]   = cell_number;
    direct_packet[group][position] = packet;
    direct_index[group][position]  = index;
    direct_last[group]++;
  endfunction

  function automatic void filler_add(int page);
    filler_list[filler_count] = page;
    filler_count++;
  endfunction

  function automatic void span_push(int group, int head, int pages, int not_before);
    int position;
    position = span_last[group] & (SPAN_SLOTS - 1);
    span_head[group][position]       = head;
    span_pages[group][position]      = pages;
    span_not_before[group][position] = not_before;
    span_last[group]++;
  endfunction

  function automatic bit idle();
    for (int group = 0; group < GROUPS; group++) begin
      if (out_total[group] != 0 || jobs_open[group] != 0 || request_presenting[group] ||
          span_presenting[group] || span_first[group] != span_last[group] ||
          direct_first[group] != direct_last[group])
        return 0;
    end
    return 1;
  endfunction

  function automatic int outstanding();
    return out_total[0] + out_total[1] + out_total[2] + out_total[3];
  endfunction

  // ---- Parked records ------------------------------------------------
  function automatic void park(int group, int packet);
    if (park_count == PARK_SLOTS) begin
      fail("bench parked more span records than it can hold");
      return;
    end
    park_group[park_count]  = group;
    park_packet[park_count] = packet;
    park_count++;
  endfunction

  function automatic void park_remove(int position);
    for (int index = position; index < park_count - 1; index++) begin
      park_group[index]  = park_group[index + 1];
      park_packet[index] = park_packet[index + 1];
    end
    park_count--;
  endfunction

  // Records leave in packet order, so the copies of one packet reach
  // the slice in the same cycle and can merge in one batch.
  function automatic void release_all(int cycle);
    int group;
    int packet;
    for (int index = 1; index < park_count; index++) begin
      group  = park_group[index];
      packet = park_packet[index];
      for (int position = index; position > 0 && park_packet[position - 1] > packet; position--) begin
        park_group[position]      = park_group[position - 1];
        park_packet[position]     = park_packet[position - 1];
        park_group[position - 1]  = group;
        park_packet[position - 1] = packet;
      end
    end
    for (int index = 0; index < park_count; index++)
      span_push(park_group[index], packet_head(park_packet[index]), packet_pages(park_packet[index]), cycle);
    park_count = 0;
  endfunction

  function automatic int release_packet(int packet, int cycle);
    int released;
    released = 0;
    for (int index = park_count - 1; index >= 0; index--) begin
      if (park_packet[index] == packet) begin
        span_push(park_group[index], packet_head(packet), packet_pages(packet), cycle);
        park_remove(index);
        released++;
      end
    end
    return released;
  endfunction

  function automatic void park_clear();
    park_count = 0;
  endfunction

  function automatic bit discard_parked(int packet, int group);
    for (int index = 0; index < park_count; index++) begin
      if (park_packet[index] == packet && park_group[index] == group) begin
        park_remove(index);
        return 1;
      end
    end
    return 0;
  endfunction

  // ==== Read requests =================================================

  function automatic void present(int group, int page, int cell_number, int packet, int index, int job);
    request_presenting[group] = 1;
    request_page[group]       = page;
    request_cell[group]       = cell_number;
    request_packet[group]     = packet;
    request_index[group]      = index;
    request_job[group]        = job;
    request_tag[group]        = tag_ring[group][tag_first[group]];
    tag_first[group]          = (tag_first[group] + 1) % TAGS;
    tag_count[group]--;
  endfunction

  function automatic void choose(int group, int cycle);
    int position;
    int job;
    int packet;
    int cell_number;
    int page;
    int bank;

    if (tag_count[group] == 0)
      return;

    // Directed reads
    if (direct_first[group] != direct_last[group]) begin
      position = direct_first[group] & (DIRECT_SLOTS - 1);
      present(group, direct_page[group][position], direct_cell[group][position],
              direct_packet[group][position], direct_index[group][position], -1);
      direct_first[group]++;
      return;
    end

    // Copy reads, from the cycle after the page record
    if (!job_pause[group] && job_request[group] != job_tail[group]) begin
      job         = job_request[group] & (JOB_SLOTS - 1);
      packet      = job_packet[group][job];
      cell_number = job_next[group][job];
      if (page_recorded(packet, cell_number / 4)) begin
        page = packet_page(packet, cell_number / 4);
        if (page_edge[page] < cycle) begin
          present(group, page, cell_number % 4, packet, cell_number, job);
          return;
        end
      end
    end

    // Filler reads, one bank per group per cycle or all on one bank
    if (filler_on[group] && filler_count > 0 && ((cycle + 1) % filler_period) < filler_active) begin
      bank = filler_bank >= 0 ? filler_bank : (group + cycle + 1) % 4;
      page = filler_list[random32() % filler_count];
      if (page_live[page] && page_cells[page] == 4) begin
        cell_number = (bank - page) & 3;
        present(group, page, cell_number, page_packet[page], 4 * page_index[page] + cell_number, -1);
      end
    end
  endfunction

  function automatic void drive_requests(int cycle, output logic [3:0] valid, output logic [35:0] page,
                                         output logic [7:0] cells, output logic [23:0] tag);
    for (int group = 0; group < GROUPS; group++) begin
      if (!request_presenting[group])
        choose(group, cycle);
      if (request_presenting[group]) begin
        valid[group]        = 1;
        page[9*group +: 9]  = 9'(request_page[group]);
        cells[2*group +: 2] = 2'(request_cell[group]);
        tag[6*group +: 6]   = 6'(request_tag[group]);
      end else begin
        valid[group]        = 0;
        page[9*group +: 9]  = 9'(random32());
        cells[2*group +: 2] = 2'(random32());
        tag[6*group +: 6]   = 6'(random32());
      end
    end
  endfunction

  // ---- Handshake at the edge -----------------------------------------
  // A read counts as free of contention when nothing else of its group
  // or its bank is waiting in a queue; only those must take exactly six.
  function automatic void accept_requests(logic [3:0] ready, int cycle);
    bit take  [GROUPS];
    bit clean [GROUPS];
    int bank  [GROUPS];
    int tag;
    int job;
    int target;

    target = cycle + 1;
    for (int group = 0; group < GROUPS; group++) begin
      take[group] = request_presenting[group] && ready[group];
      if (request_presenting[group] && !ready[group])
        request_stalls[group]++;
      bank[group] = (request_page[group] + request_cell[group]) & 3;
    end
    for (int group = 0; group < GROUPS; group++) begin
      clean[group] = unclean_bank[bank[group]] == 0 && unclean_group[group] == 0;
      for (int other = 0; other < GROUPS; other++)
        if (other != group && take[other] && bank[other] == bank[group])
          clean[group] = 0;
    end

    for (int group = 0; group < GROUPS; group++) begin
      if (!take[group])
        continue;
      tag = request_tag[group];
      if (out_valid[group][tag])
        fail($sformatf("bench reused tag %0d of group %0d while outstanding", tag, group));
      out_valid[group][tag]  = 1;
      out_page[group][tag]   = request_page[group];
      out_cell[group][tag]   = request_cell[group];
      out_packet[group][tag] = request_packet[group];
      out_index[group][tag]  = request_index[group];
      out_edge[group][tag]   = target;
      out_bank[group][tag]   = bank[group];
      out_job[group][tag]    = request_job[group];
      out_clean[group][tag]  = clean[group];
      out_late[group][tag]   = 0;
      bank_order[group][bank[group]][bank_order_count[group][bank[group]]] = tag;
      bank_order_count[group][bank[group]]++;
      out_total[group]++;
      out_page_count[group][request_page[group]]++;
      if (!clean[group]) begin
        unclean_bank[bank[group]]++;
        unclean_group[group]++;
      end
      job = request_job[group];
      if (job >= 0) begin
        job_next[group][job]++;
        if (job_next[group][job] == packet_cells[slot(job_packet[group][job])])
          job_request[group]++;
      end
      request_presenting[group] = 0;
    end
  endfunction

  // ==== Read returns ==================================================

  function automatic void complete_job(int group, int job, int sampled);
    int packet;
    int head;
    packet = job_packet[group][job];
    head   = packet_head(packet);
    jobs_open[group]--;
    if (hold_all || hold_page[head])
      park(group, packet);
    else
      span_push(group, head, packet_pages(packet), sampled + span_delay[group]);
  endfunction

  function automatic void sample_returns(logic [3:0] valid, logic [23:0] tags, logic [1023:0] data,
                                         int cycle, bit in_window);
    int sampled;
    int tag;
    int bank;
    int position;
    int latency;
    int job;
    logic [255:0] expected;

    sampled = cycle + 1;
    for (int group = 0; group < GROUPS; group++) begin
      if (!valid[group])
        continue;
      tag = tags[6*group +: 6];
      if (!out_valid[group][tag]) begin
        fail($sformatf("group %0d returned tag %0d with no read outstanding (second return, or never requested)",
                       group, tag));
        continue;
      end

      // Order within one bank
      bank     = out_bank[group][tag];
      position = -1;
      for (int index = 0; index < bank_order_count[group][bank]; index++)
        if (bank_order[group][bank][index] == tag && position < 0)
          position = index;
      if (position != 0)
        fail($sformatf("group %0d bank %0d returned tag %0d ahead of tag %0d that was accepted earlier",
                       group, bank, tag, bank_order[group][bank][0]));
      if (position >= 0) begin
        for (int index = position; index < bank_order_count[group][bank] - 1; index++)
          bank_order[group][bank][index] = bank_order[group][bank][index + 1];
        bank_order_count[group][bank]--;
      end

      // Latency
      latency = sampled - out_edge[group][tag];
      if (latency < LATENCY)
        fail($sformatf("group %0d tag %0d returned after %0d cycles, below %0d", group, tag, latency, LATENCY));
      if (out_clean[group][tag] && latency != LATENCY)
        fail($sformatf("group %0d tag %0d (page %0d cell %0d) took %0d cycles without contention, expected %0d",
                       group, tag, out_page[group][tag], out_cell[group][tag], latency, LATENCY));
      if (latency > latency_max)
        latency_max = latency;
      if (out_clean[group][tag]) begin
        clean_reads++;
        if (latency > latency_max_clean)
          latency_max_clean = latency;
      end

      // Data
      if (out_packet[group][tag] >= 0) begin
        expected = cell_data(out_packet[group][tag], out_index[group][tag]);
        if (data[256*group +: 256] !== expected)
          fail($sformatf("group %0d tag %0d page %0d cell %0d: data %h, expected %h (packet %0d cell %0d)",
                         group, tag, out_page[group][tag], out_cell[group][tag], data[256*group +: 256],
                         expected, out_packet[group][tag], out_index[group][tag]));
      end

      // Retire
      out_valid[group][tag] = 0;
      out_total[group]--;
      out_page_count[group][out_page[group][tag]]--;
      last_return[group][out_page[group][tag]] = sampled;
      if (!out_clean[group][tag]) begin
        unclean_bank[bank]--;
        unclean_group[group]--;
      end
      tag_ring[group][(tag_first[group] + tag_count[group]) % TAGS] = tag;
      tag_count[group]++;
      reads_returned++;
      if (in_window)
        window_reads++;
      job = out_job[group][tag];
      if (job >= 0) begin
        job_returned[group][job]++;
        job_reads_returned++;
        if (job_returned[group][job] == packet_cells[slot(job_packet[group][job])])
          complete_job(group, job, sampled);
      end
    end
  endfunction

  function automatic void check_timeouts(int cycle);
    int group;
    int tag;
    for (int index = 0; index < GROUPS * TAGS; index++) begin
      group = index / TAGS;
      tag   = index % TAGS;
      if (out_valid[group][tag] && !out_late[group][tag] && cycle - out_edge[group][tag] > READ_TIMEOUT) begin
        out_late[group][tag] = 1;
        fail($sformatf("group %0d tag %0d (page %0d cell %0d) not returned %0d cycles after its request",
                       group, tag, out_page[group][tag], out_cell[group][tag], READ_TIMEOUT));
      end
    end
  endfunction

  // ==== Span records ==================================================

  function automatic bit span_reads_clear(int group, int head, int pages, int target);
    int page;
    int packet;
    if (!page_live[head])
      return 1;
    page   = head;
    packet = page_packet[head];
    for (int step = 0; step < pages; step++) begin
      if (out_page_count[group][page] != 0 || last_return[group][page] >= target)
        return 0;
      if (page_last[page] || !page_recorded(packet, page_index[page] + 1))
        break;
      page = packet_page(packet, page_index[page] + 1);
    end
    return 1;
  endfunction

  function automatic void drive_spans(int cycle, output logic [3:0] valid, output logic [35:0] head,
                                      output logic [35:0] pages);
    int position;
    for (int group = 0; group < GROUPS; group++) begin
      position = span_first[group] & (SPAN_SLOTS - 1);
      if (!span_presenting[group] && span_first[group] != span_last[group] &&
          span_not_before[group][position] <= cycle &&
          span_reads_clear(group, span_head[group][position], span_pages[group][position], cycle + 1))
        span_presenting[group] = 1;
      if (span_presenting[group]) begin
        valid[group]        = 1;
        head[9*group +: 9]  = 9'(span_head[group][position]);
        pages[9*group +: 9] = 9'(span_pages[group][position]);
      end else begin
        valid[group]        = 0;
        head[9*group +: 9]  = 9'(random32());
        pages[9*group +: 9] = 9'(random32());
      end
    end
  endfunction

  // The check below walks each accepted record as the slice will and
  // looks for reads of the group still outstanding on any of its pages.
  function automatic void accept_spans(logic [3:0] ready, int cycle);
    int target;
    int position;
    int head;
    int pages;
    int page;
    int packet;

    target = cycle + 1;
    for (int group = 0; group < GROUPS; group++) begin
      if (!span_presenting[group])
        continue;
      if (!ready[group]) begin
        span_stalls[group]++;
        continue;
      end
      position = span_first[group] & (SPAN_SLOTS - 1);
      head     = span_head[group][position];
      pages    = span_pages[group][position];

      if (page_live[head]) begin
        page   = head;
        packet = page_packet[head];
        for (int step = 0; step < pages; step++) begin
          if (out_page_count[group][page] != 0)
            fail($sformatf("span record of group %0d (head %0d) sent with %0d reads of page %0d outstanding",
                           group, head, out_page_count[group][page], page));
          if (last_return[group][page] >= target)
            fail($sformatf("span record of group %0d (head %0d) sent in the cycle of its last rd_valid", group, head));
          if (page_last[page] || !page_recorded(packet, page_index[page] + 1))
            break;
          page = packet_page(packet, page_index[page] + 1);
        end
      end

      span_accepted(head, pages);
      spans_accepted++;
      span_first[group]++;
      span_presenting[group] = 0;
    end
  endfunction

endpackage
