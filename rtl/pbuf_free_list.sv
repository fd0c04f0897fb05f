// ----------------------------------------------------------------------
// pbuf_free_list.sv
// Four page-ID queues in one register file
// ----------------------------------------------------------------------

module pbuf_free_list
  import pbuf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // ---- Writer --------------------------------------------------------
  output logic [BANKS-1:0]            fl_valid,
  output logic [BANKS*PAGE_W-1:0]     fl_page,
  output logic [1:0]                  fl_longest,
  output logic                        fl_ready,
  input  logic [BANKS-1:0]            fl_pop,

  // ---- Reclaim -------------------------------------------------------
  input  logic [1:0]                  push_valid,
  input  logic [2*PAGE_W-1:0]         push_page,
  output logic                        idle,

  // ---- MBIST collar --------------------------------------------------
  input  logic                        bist_sel,
  input  logic                        bist_we,
  input  logic                        bist_re,
  input  logic [6:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_cmp,
  input  logic                        bist_expect,
  input  logic                        bist_clear,
  output logic                        bist_fail
);

  localparam int QUEUES = BANKS;

  logic        filling;
  logic [6:0]  fill_address;
  logic [63:0] fill_word;

  logic [QUEUES-1:0][1:0]        push_count;
  logic [QUEUES-1:0][PAGE_W-1:0] push_first;
  logic [QUEUES-1:0][7:0]        length;
  logic [QUEUES-1:0]             write_request;
  logic [QUEUES-1:0]             write_grant;
  logic [QUEUES-1:0][63:0]       write_word;
  logic [QUEUES-1:0][4:0]        write_address;
  logic [QUEUES-1:0]             read_request;
  logic [QUEUES-1:0]             read_grant;
  logic [QUEUES-1:0][4:0]        read_address;
  logic [QUEUES-1:0]             queue_busy;
  logic [63:0]                   read_word;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       write_any;
  logic [1:0] write_queue;
  logic       read_any;
  logic [1:0] read_queue;

  logic [1:0] first_pair;
  logic [1:0] second_pair;

  logic        mem_wen;
  logic [6:0]  mem_waddr;
  logic [63:0] mem_wdata;

  // ---- Fill after reset ----------------------------------------------
  // Slot s of word w in queue q holds page {w, s, q}, and each queue first
  // hands out its pages in rising order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling      <= 1'b1;
      fill_address <= '0;
    end else if (filling) begin
      fill_address <= fill_address + 7'd1;
      if (fill_address == 7'h7f) begin
        filling <= 1'b0;
      end
    end
  end

  always_comb begin
    fill_word = '0;
    for (int slot = 0; slot < 4; slot++) begin
      fill_word[16*slot +: PAGE_W] = {fill_address[4:0], 2'(slot), fill_address[6:5]};
    end
  end

  // ---- Push routing --------------------------------------------------
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic first;
      logic second;
      first  = push_valid[0] && (push_page[1:0] == 2'(q));
      second = push_valid[1] && (push_page[PAGE_W +: 2] == 2'(q));
      push_count[q] = 2'(first) + 2'(second);
      push_first[q] = first ? push_page[0 +: PAGE_W] : push_page[PAGE_W +: PAGE_W];
    end
  end

  // ---- Queues --------------------------------------------------------
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    pbuf_free_list_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .pop           (fl_pop[q]),
      .out_valid     (fl_valid[q]),
      .out_page      (fl_page[q*PAGE_W +: PAGE_W]),
      .length        (length[q]),
      .push_count    (push_count[q]),
      .push_page     ({push_page[PAGE_W +: PAGE_W], push_first[q]}),
      .fill_write    (filling && fill_address[6:5] == 2'(q)),
      .write_request (write_request[q]),
      .write_grant   (write_grant[q]),
      .write_word    (write_word[q]),
      .write_address (write_address[q]),
      .read_enable   (!filling),
      .read_request  (read_request[q]),
      .read_grant    (read_grant[q]),
      .read_address  (read_address[q]),
      .read_word     (read_word),
      .busy          (queue_busy[q])
    );
  end

  // ---- Round-robin port arbitration ----------------------------------
  always_comb begin
    write_any   = 1'b0;
    write_queue = write_pointer;
    read_any    = 1'b0;
    read_queue  = read_pointer;
    for (int i = QUEUES - 1; i >= 0; i--) begin
      if (write_request[2'(write_pointer + 2'(i))]) begin
        write_any   = 1'b1;
        write_queue = write_pointer + 2'(i);
      end
      if (read_request[2'(read_pointer + 2'(i))]) begin
        read_any   = 1'b1;
        read_queue = read_pointer + 2'(i);
      end
    end
    write_any = write_any && !filling;
  end

  always_comb begin
    write_grant = '0;
    read_grant  = '0;
    write_grant[write_queue] = write_any;
    read_grant[read_queue]   = read_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write_any) begin
        write_pointer <= write_queue + 2'd1;
      end
      if (read_any) begin
        read_pointer <= read_queue + 2'd1;
      end
    end
  end

  // ---- Register file -------------------------------------------------
  assign mem_wen   = filling || write_any;
  assign mem_waddr = filling ? fill_address : {write_queue, write_address[write_queue]};
  assign mem_wdata = filling ? fill_word : write_word[write_queue];

  pbuf_mem_128x64 u_mem (
    .clk         (clk),
    .wen         (mem_wen),
    .waddr       (mem_waddr),
    .wdata       (mem_wdata),
    .ren         (read_any),
    .raddr       ({read_queue, read_address[read_queue]}),
    .rdata       (read_word),
    .bist_sel    (bist_sel),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // ---- Longest queue and ready ---------------------------------------
  assign first_pair  = (length[1] > length[0]) ? 2'd1 : 2'd0;
  assign second_pair = (length[3] > length[2]) ? 2'd3 : 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_longest <= '0;
    end else if (length[second_pair] > length[first_pair]) begin
      fl_longest <= second_pair;
    end else begin
      fl_longest <= first_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_ready <= 1'b0;
    end else if (!filling && (&fl_valid)) begin
      fl_ready <= 1'b1;
    end
  end

  assign idle = !filling && !(|queue_busy);

endmodule
