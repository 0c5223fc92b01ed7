// Behavioural model of the 256x128 single-port SRAM with the kit's pin names.
module fakeram_256x128 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  localparam int BITS = 128;

  input                 clk;
  input                 ce_in;
  input                 we_in;
  input      [7:0]      addr_in;
  input      [BITS-1:0] wd_in;
  output reg [BITS-1:0] rd_out;

  reg [BITS-1:0] mem [0:255];

  // FAULT INJECTION
  // +ram_faults=M:KIND:WORD:BIT[,...] places a fault in macro M, numbered as in the BIST status
  // register. Netlists flatten and escape the instance path, so the number is taken from the
  // parts of the path that every view keeps (u_partP, g_port[L], u_log, u_table, g_bank[B], u_queue).
  localparam int DISTURB_READS = 4;   // reads of the word since its last write that flip the cell

  bit stuck_fault = 0;
  bit stuck_value = 0;
  bit read_fault = 0;
  bit write_fault = 0;
  bit through_fault = 0;
  bit disturb_fault = 0;
  int fault_word = -1;
  int fault_bit = 0;
  int disturb_count = 0;

  function automatic int find(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        return i + key.len();
      end
    end
    return -1;
  endfunction

  function automatic int digit_after(string text, string key);
    int at = find(text, key);
    if (at < 0 || at >= text.len()) begin
      return -100;
    end
    return int'(text[at]) - 48;
  endfunction

  function automatic int macro_number(string path);
    int part = digit_after(path, "u_part");
    if (find(path, "u_queue") >= 0) begin
      return 42;
    end else if (find(path, "u_table") >= 0) begin
      return 40 + digit_after(path, "g_bank[");
    end else if (find(path, "u_log") >= 0) begin
      return 10 * part + 8 + digit_after(path, "g_bank[");
    end
    return 10 * part + digit_after(path, "g_port[");
  endfunction

  initial begin
    string list;
    string field [4];
    int    n;
    int    self;
    if ($value$plusargs("ram_faults=%s", list)) begin
      self = macro_number($sformatf("%m"));
      list = {list, ","};
      n = 0;
      field = '{"", "", "", ""};
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] == ":") begin
          n++;
        end else if (list[i] != ",") begin
          if (n < 4) begin
            field[n] = $sformatf("%s%c", field[n], list[i]);
          end
        end else begin
          if (field[0] != "" && field[0].atoi() == self) begin
            stuck_fault = (field[1] == "stuck0" || field[1] == "stuck1");
            stuck_value = (field[1] == "stuck1");
            read_fault = (field[1] == "read");
            write_fault = (field[1] == "write");
            through_fault = (field[1] == "through");
            disturb_fault = (field[1] == "disturb");
            fault_word = field[2].atoi();
            fault_bit = field[3].atoi();
            $display("memory fault in macro %0d: %s at word %0d bit %0d", self, field[1], fault_word,
                     fault_bit);
          end
          n = 0;
          field = '{"", "", "", ""};
        end
      end
    end
  end

  // Word as written into the array.
  function automatic logic [BITS-1:0] stored(int addr, logic [BITS-1:0] data);
    stored = data;
    if (addr == fault_word) begin
      if (write_fault) begin
        stored[fault_bit] = ~data[fault_bit];
      end
      if (stuck_fault) begin
        stored[fault_bit] = stuck_value;
      end
    end
  endfunction

  // Word as read out of the array.
  function automatic logic [BITS-1:0] sensed(int addr, logic [BITS-1:0] data);
    sensed = data;
    if (addr == fault_word) begin
      if (stuck_fault) begin
        sensed[fault_bit] = stuck_value;
      end
      if (read_fault) begin
        sensed[fault_bit] = ~data[fault_bit];
      end
    end
  endfunction

  // ARRAY
  // A write cycle also reads, and returns the old contents.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= stored(addr_in, wd_in);
      end
      rd_out <= (through_fault && we_in) ? wd_in : sensed(addr_in, mem[addr_in]);
      if (disturb_fault && addr_in == fault_word) begin
        if (we_in) begin
          disturb_count <= 0;
        end else begin
          disturb_count <= disturb_count + 1;
          if (disturb_count == DISTURB_READS - 1) begin
            mem[addr_in][fault_bit] <= ~mem[addr_in][fault_bit];
          end
        end
      end
    end
  end

endmodule
