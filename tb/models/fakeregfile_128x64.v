// ----------------------------------------------------------------------
// fakeregfile_128x64.v
// Behavioural model of the fakeregfile_128x64 kit macro
// ----------------------------------------------------------------------

module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input             ren_in,
  input      [63:0] wdata_in,
  input      [6:0]  waddr_in,
  input             wen_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             wclk
);

  localparam WORDS = 128;
  localparam BITS  = 64;

  reg [63:0] mem [0:127];
  reg [63:0] written;

  // ---- Planted fault -------------------------------------------------
  // +faultN=INSTANCE:WORD:BIT:KIND, for N from 0 to 7, plants a fault in
  // the instance whose hierarchical name ends in INSTANCE. KIND is sa0,
  // sa1, or cf:AGGRESSOR, where a rising write of BIT in word AGGRESSOR
  // sets BIT of WORD. Escaped netlist names are matched without their
  // backslash, so one plusarg serves RTL and netlist.
  localparam KIND_NONE = 0;
  localparam KIND_SA0  = 1;
  localparam KIND_SA1  = 2;
  localparam KIND_CF   = 3;

  integer fault_kind      = KIND_NONE;
  integer fault_word      = -1;
  integer fault_bit       = -1;
  integer fault_aggressor = -1;
  reg     fault_free      = 1'bx;
  integer last_read       = -1;
  integer edges           = 0;
  string  own_name;
  string  spec;
  string  target;
  string  kind;
  integer word;
  integer bit_index;
  integer aggressor;
  integer slot;
  integer position;

  initial begin
    own_name = "";
    spec     = $sformatf("%m");
    for (position = 0; position < spec.len(); position = position + 1)
      if (spec[position] != "\\" && spec[position] != " ")
        own_name = {own_name, spec.substr(position, position)};

    for (slot = 0; slot < 8; slot = slot + 1) begin
      if ($value$plusargs($sformatf("fault%0d=%%s", slot), spec)) begin
        for (position = 0; position < spec.len(); position = position + 1)
          if (spec[position] == ":")
            spec[position] = " ";
        target    = "";
        kind      = "";
        word      = -1;
        bit_index = -1;
        aggressor = -1;
        void'($sscanf(spec, "%s %d %d %s %d", target, word, bit_index, kind, aggressor));

        if (own_name == target || (own_name.len() > target.len() + 1 &&
            own_name.substr(own_name.len() - target.len() - 1, own_name.len() - 1) == {".", target})) begin
          if (fault_kind != KIND_NONE)
            $fatal(1, "MBIST fault%0d plants a second fault in %s", slot, own_name);
          if (kind == "sa0" && aggressor < 0)
            fault_kind = KIND_SA0;
          else if (kind == "sa1" && aggressor < 0)
            fault_kind = KIND_SA1;
          else if (kind == "cf" && aggressor >= 0 && aggressor < WORDS && aggressor != word)
            fault_kind = KIND_CF;
          if (fault_kind == KIND_NONE || word < 0 || word >= WORDS || bit_index < 0 || bit_index >= BITS)
            $fatal(1, "MBIST fault%0d does not fit %s: %s", slot, own_name, spec);
          fault_word      = word;
          fault_bit       = bit_index;
          fault_aggressor = aggressor;
          if (fault_kind == KIND_CF)
            $display("MBIST fault planted in %s: word %0d bit %0d set by a rise in word %0d", own_name,
                     fault_word, fault_bit, fault_aggressor);
          else
            $display("MBIST fault planted in %s: word %0d bit %0d stuck at %0d", own_name, fault_word,
                     fault_bit, fault_kind == KIND_SA1);
        end
      end
    end
  end

  // Every read of the faulty word is reported with its fault-free value
  // and the order of the read addresses, so that the log tells which
  // march element exposes the fault.
  task report_read(input integer address, input reg seen, input reg expected);
    string order;
    order = address > last_read ? "up" : "down";
    $display("MBIST fault read in %s: word %0d bit %0d read %b fault-free %b order %s at edge %0d",
             own_name, address, fault_bit, seen, expected, order, edges);
  endtask

  // ---- Write port ----------------------------------------------------
  always @(posedge wclk) begin
    if (wen_in) begin
      written = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      mem[waddr_in] <= written;
      if (fault_kind == KIND_CF && waddr_in == fault_aggressor &&
          mem[waddr_in][fault_bit] === 1'b0 && written[fault_bit] === 1'b1)
        mem[fault_word][fault_bit] <= 1'b1;
      if (fault_kind != KIND_NONE && waddr_in == fault_word)
        fault_free <= written[fault_bit];
    end
  end

  // A read of the word written at the same edge returns the old word.
  always @(posedge rclk) begin
    edges = edges + 1;
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (fault_kind == KIND_CF && raddr_in == fault_word)
        report_read(raddr_in, mem[raddr_in][fault_bit], fault_free);
      if ((fault_kind == KIND_SA0 || fault_kind == KIND_SA1) && raddr_in == fault_word) begin
        rdata_out[fault_bit] <= fault_kind == KIND_SA1;
        report_read(raddr_in, fault_kind == KIND_SA1, mem[raddr_in][fault_bit]);
      end
      last_read <= raddr_in;
    end
  end

endmodule
