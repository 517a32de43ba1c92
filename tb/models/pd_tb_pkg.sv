// Case-file parsing and small helpers shared by the top-level testbench models.
`timescale 1ns/1ps

// Icarus 13 reports some defined concatenations as unknown in $isunknown, so X and Z are found
// through the reduction instead.
`define PD_UNKNOWN(value) ((^(value)) === 1'bx)

package pd_tb_pkg;

  function automatic bit is_space(input byte c);
    return c == " " || c == "\t" || c == "\n" || c == "\r";
  endfunction

  function automatic int hex_digit(input byte c);
    if (c >= "0" && c <= "9") return int'(c) - int'("0");
    if (c >= "a" && c <= "f") return int'(c) - int'("a") + 10;
    if (c >= "A" && c <= "F") return int'(c) - int'("A") + 10;
    return -1;
  endfunction

  function automatic longint dec_value(input string s);
    longint value;
    value = 0;
    for (int i = 0; i < s.len(); i++)
      value = value * 10 + longint'(s[i]) - longint'("0");
    return value;
  endfunction

  function automatic real real_value(input string s);
    real value;
    value = 0.0;
    void'($sscanf(s, "%f", value));
    return value;
  endfunction

  function automatic longint hex_value(input string s);
    longint value;
    value = 0;
    for (int i = 0; i < s.len(); i++)
      value = (value << 4) | longint'(hex_digit(s[i]));
    return value;
  endfunction

  // Tasks rather than functions, because Icarus takes only inputs on functions.
  task automatic next_token(input string s, inout int pos, output string token, output bit found);
    int start;
    while (pos < s.len() && is_space(s[pos])) pos++;
    found = pos < s.len() && s[pos] != "#";
    token = "";
    if (found) begin
      start = pos;
      while (pos < s.len() && !is_space(s[pos]) && s[pos] != "#") pos++;
      token = s.substr(start, pos - 1);
    end
  endtask

  // Splits one line into its kind and up to five fields, kind "" for a blank or comment line.
  task automatic split_line(input string line, output string kind, output string f0, output string f1,
                            output string f2, output string f3, output int count);
    int    pos;
    bit    found;
    string token;
    pos   = 0;
    count = 0;
    f0 = "";
    f1 = "";
    f2 = "";
    f3 = "";
    next_token(line, pos, kind, found);
    if (!found) kind = "";
    while (found) begin
      next_token(line, pos, token, found);
      if (found) begin
        case (count)
          0: f0 = token;
          1: f1 = token;
          2: f2 = token;
          3: f3 = token;
          default: ;
        endcase
        count++;
      end
    end
  endtask

  function automatic int open_case();
    string path;
    int    fd;
    if (!$value$plusargs("case=%s", path)) begin
      $display("ERROR: no +case=PATH given");
      return 0;
    end
    fd = $fopen(path, "r");
    if (fd == 0)
      $display("ERROR: cannot open case file %s", path);
    return fd;
  endfunction

  // FCS
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;  // CRC register after a frame with a good FCS, not inverted

  // TIME
  function automatic longint to_ps(input realtime t);
    return longint'(t * 1000.0 + 0.5);
  endfunction

endpackage
