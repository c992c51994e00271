// ============================================================================
// RM_IHPSG13_1P_512x32_c2_bm_bist.v : single-port SRAM model with stuck-at faults
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_1P_512x32_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);

  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [8:0]  A_ADDR;
  input  [31:0] A_DIN;
  input         A_DLY;
  output [31:0] A_DOUT;
  input  [31:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [8:0]  A_BIST_ADDR;
  input  [31:0] A_BIST_DIN;
  input  [31:0] A_BIST_BM;

  // --------------------------------------------------------------------------
  // Planted faults
  // --------------------------------------------------------------------------

  // +sram_fault=PATH:ADDRESS:BIT:VALUE[:A], several joined by '+'. PATH is
  // matched against this instance's own path. Without the port the cell is
  // stuck, so every read of it sees VALUE; with A only reads through the
  // sense path do. Write-through data comes from the input data, as in the
  // macro's datasheet, so no fault shows there.
  localparam integer MAX_FAULTS = 4;

  integer     fault_count;
  reg [8:0]   fault_address [0:MAX_FAULTS-1];
  reg [4:0]   fault_bit     [0:MAX_FAULTS-1];
  reg         fault_value   [0:MAX_FAULTS-1];
  reg [1:0]   fault_port    [0:MAX_FAULTS-1];

  function automatic string plain_path(input string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++)
      if (path.getc(i) != "\\" && path.getc(i) != " ")
        result = {result, path.substr(i, i)};
    return result;
  endfunction

  // PATH may hold '*', which stands for any run of characters, because a
  // flattened netlist renames the instances between the partition and the
  // macro (u_u_pre_lo.u_macro for u_pre_lo.u_macro).
  function automatic bit path_matches(input string path, input string pattern);
    int    position;
    int    start;
    int    found;
    string part;
    if (pattern.len() == 0)
      return 1'b0;
    position = 0;
    start = 0;
    for (int i = 0; i <= pattern.len(); i++)
      if (i == pattern.len() || pattern.getc(i) == "*") begin
        if (i > start) begin
          part = pattern.substr(start, i - 1);
          found = -1;
          for (int j = position; j + part.len() <= path.len() && found < 0; j++)
            if (path.substr(j, j + part.len() - 1) == part)
              found = j;
          if (found < 0)
            return 1'b0;
          position = found + part.len();
        end
        start = i + 1;
      end
    return 1'b1;
  endfunction

  task automatic add_fault(input string entry, input string path);
    string field [0:4];
    int    fields;
    int    start;
    fields = 0;
    start = 0;
    for (int i = 0; i <= entry.len(); i++)
      if (i == entry.len() || entry.getc(i) == ":") begin
        if (fields < 5)
          field[fields] = (i > start) ? entry.substr(start, i - 1) : "";
        fields++;
        start = i + 1;
      end
    if (fields < 4 || fields > 5) begin
      $error("sram_fault entry '%s' is not PATH:ADDRESS:BIT:VALUE[:PORT]", entry);
    end else if (path_matches(path, field[0])) begin
      if (fault_count == MAX_FAULTS) begin
        $error("%s: more than %0d faults", path, MAX_FAULTS);
      end else begin
        fault_address[fault_count] = 9'(field[1].atoi());
        fault_bit[fault_count]     = 5'(field[2].atoi());
        fault_value[fault_count]   = (field[3].atoi() != 0);
        fault_port[fault_count]    = (fields < 5) ? 2'd0 : (field[4] == "A") ? 2'd1 : 2'd3;
        if (fault_port[fault_count] == 2'd3)
          $error("sram_fault entry '%s': the port of a single-port macro is A", entry);
        $display("SRAM NOTE %s: bit %0d of address %0d stuck at %0d%s", path, fault_bit[fault_count],
                 fault_address[fault_count], fault_value[fault_count],
                 (fields < 5) ? " in the cell" : {" on the read path of port ", field[4]});
        fault_count++;
      end
    end
  endtask

  // The block's own name ends %m here, so it is cut off
  initial begin : load_faults
    string list;
    string path;
    int    start;
    fault_count = 0;
    path = plain_path($sformatf("%m"));
    path = path.substr(0, path.len() - 13);
    if ($value$plusargs("sram_fault=%s", list)) begin
      start = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list.getc(i) == "+") begin
          if (i > start)
            add_fault(list.substr(start, i - 1), path);
          start = i + 1;
        end
    end
  end

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------

  reg [31:0] memory [0:511];

  // Cell content as a read sees it, port 0 for the cell alone
  function automatic [31:0] sensed(input [8:0] address, input [1:0] port);
    reg [31:0] value;
    value = memory[address];
    for (int f = 0; f < fault_count; f++)
      if (fault_address[f] == address && (fault_port[f] == 2'd0 || fault_port[f] == port))
        value[fault_bit[f]] = fault_value[f];
    return value;
  endfunction

  function automatic [31:0] stored(input [8:0] address, input [31:0] value);
    reg [31:0] result;
    result = value;
    for (int f = 0; f < fault_count; f++)
      if (fault_address[f] == address && fault_port[f] == 2'd0)
        result[fault_bit[f]] = fault_value[f];
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  // BIST_EN selects the BIST pins, clock included
  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  reg [31:0] a_dout_q;

  // Write, write-through or read
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= stored(a_addr, (sensed(a_addr, 2'd0) & ~a_bm) | (a_din & a_bm));
      if (a_ren)
        a_dout_q <= (sensed(a_addr, 2'd0) & ~a_bm) | (a_din & a_bm);
    end else if (a_men && a_ren) begin
      a_dout_q <= sensed(a_addr, 2'd1);
    end
  end

  assign A_DOUT = a_dout_q;

  wire unused_delay = A_DLY;

endmodule
