`timescale 1ns/1ps

// Player of IEEE 1149.1 Serial Vector Format (SVF) files for the chip benches. It plays the subset that the
// TAP sequence generator writes and fails on every other statement:
//   FREQUENCY [f HZ]              the bench's TCK must not be faster than f
//   TRST ON | OFF                 jtag_trst_n low or high; low at the start, as the board holds it, and no
//                                 STATE, scan or RUNTEST while it is low
//   HIR | HDR | TIR | TDR 0       no header or trailer bits
//   ENDIR IDLE, ENDDR IDLE        scans end in Run-Test/Idle
//   STATE RESET | IDLE            RESET is five TCK cycles with TMS high, from any state
//   SIR | SDR n [TDI (h)] [TDO (h)] [MASK (h)] [SMASK (h)], n from 1 to 64
//   RUNTEST [IDLE] [n TCK] [t SEC [MAXIMUM t SEC]] [ENDSTATE IDLE], in Run-Test/Idle for the longer of the two
// Comments start with ! or //. A file is read and checked whole before its first TCK cycle; a file with a
// statement not understood is not played. TDI and MASK keep their last value for a scan of the same length,
// as the format defines, and every file starts without them. TMS and TDI change on the falling edge of
// tck; jtag_tdo is read when sample rises, just before the rising edge that shifts the bit.
//
// play(PATH) returns the number of statements not understood or not supported (each printed as a FAIL line).
// Every scan is kept in scans[] with the file, line, play index, the instruction loaded last, the bits read,
// the expected bits and mask if the file gives TDO, and the TCK count at its Update state. A compare that
// differs is printed as an "svf:" line, not as a failure: the bench decides which mismatches fail.
module svf_player #(
  parameter real TCK_PERIOD = 50.0
) (
  input  logic tck,
  input  logic sample,
  input  logic tdo,
  output logic tms,
  output logic tdi,
  output logic trst_n
);

  typedef struct {
    string       file;
    int          line;
    int          play;
    bit          ir;
    int          length;
    logic [63:0] instruction;
    int          instruction_length;
    logic [63:0] tdi;
    logic [63:0] captured;
    bit          compared;
    logic [63:0] tdo;
    logic [63:0] mask;
    bit          mismatch;
    bit          unknown;
    int          update_tck;
  } scan_t;

  scan_t scans[$];
  int plays = 0;
  int tck_count = 0;

  // the state of the port as the player drives it, RESET or IDLE, and jtag_trst_n held low
  // the board holds jtag_trst_n low, which keeps the port in Test-Logic-Reset (set before any initial block)
  string tap_state = "RESET";
  bit    trst_on = 1'b1;

  // values that the format keeps from one statement to the next, cleared at the start of every file
  int          last_length [2];
  logic [63:0] last_tdi [2];
  logic [63:0] last_mask [2];
  logic [63:0] last_smask [2];
  logic [63:0] instruction;
  int          instruction_length;

  // statements of the file being played
  string statement_words [$][$];
  int    statement_lines [$];
  string file_name;
  int    problems;

  localparam byte CHAR_NL = 8'h0a;
  localparam byte CHAR_CR = 8'h0d;
  localparam byte CHAR_TAB = 8'h09;
  localparam byte CHAR_SPACE = 8'h20;
  localparam byte CHAR_BANG = 8'h21;
  localparam byte CHAR_SLASH = 8'h2f;
  localparam byte CHAR_SEMI = 8'h3b;
  localparam byte CHAR_OPEN = 8'h28;
  localparam byte CHAR_CLOSE = 8'h29;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    instruction = '0;
    instruction_length = 0;
  end

  always @(posedge tck) tck_count++;

  function automatic void problem(int line, string what);
    $display("FAIL svf %s line %0d: %s", file_name, line, what);
    problems++;
  endfunction

  function automatic bit is_space(byte c);
    return c == CHAR_SPACE || c == CHAR_TAB || c == CHAR_NL || c == CHAR_CR;
  endfunction

  // words of each statement; a bracketed value is one word, "(" and its hex digits without blanks
  function automatic bit split_file(string text);
    string words [$];
    string word;
    int line;
    int start_line;
    int i;
    byte c;
    statement_words.delete();
    statement_lines.delete();
    word = "";
    line = 1;
    start_line = 0;
    i = 0;
    while (i < text.len()) begin
      c = text.getc(i);
      if (c == CHAR_BANG || (c == CHAR_SLASH && i + 1 < text.len() && text.getc(i + 1) == CHAR_SLASH)) begin
        while (i < text.len() && text.getc(i) != CHAR_NL) i++;
        continue;
      end
      if (is_space(c) || c == CHAR_SEMI || c == CHAR_OPEN) begin
        if (word.len() > 0) begin
          words.push_back(word);
          word = "";
        end
      end
      if (c == CHAR_NL) line++;
      if (c == CHAR_OPEN) begin
        if (words.size() == 0) start_line = line;
        word = "(";
        i++;
        while (i < text.len() && text.getc(i) != CHAR_CLOSE) begin
          c = text.getc(i);
          if (c == CHAR_NL) line++;
          if (c == CHAR_BANG || c == CHAR_SEMI || c == CHAR_OPEN) begin
            problem(line, "a bracketed value is not closed");
            return 1'b0;
          end
          if (!is_space(c)) word = {word, string'(c)};
          i++;
        end
        if (i >= text.len()) begin
          problem(start_line, "a bracketed value is not closed at the end of the file");
          return 1'b0;
        end
        words.push_back(word);
        word = "";
      end else if (c == CHAR_SEMI) begin
        if (words.size() == 0) begin
          problem(line, "an empty statement");
          return 1'b0;
        end
        statement_words.push_back(words);
        statement_lines.push_back(start_line);
        words.delete();
      end else if (!is_space(c)) begin
        if (words.size() == 0 && word.len() == 0) start_line = line;
        if (c == CHAR_CLOSE) begin
          problem(line, "a closing bracket without an opening one");
          return 1'b0;
        end
        word = {word, string'(c)};
      end
      i++;
    end
    if (words.size() > 0 || word.len() > 0) begin
      problem(start_line, "the last statement has no ';'");
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_integer(string word);
    if (word.len() == 0) return 1'b0;
    for (int i = 0; i < word.len(); i++) if (word.getc(i) < "0" || word.getc(i) > "9") return 1'b0;
    return 1'b1;
  endfunction

  // a real number as the format writes it: digits, one point, an exponent
  function automatic bit is_real(string word);
    bit digit;
    bit point;
    bit exponent;
    byte c;
    digit = 1'b0;
    point = 1'b0;
    exponent = 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      c = word.getc(i);
      if (c >= "0" && c <= "9") digit = 1'b1;
      else if (c == "." && !point && !exponent) point = 1'b1;
      else if ((c == "E" || c == "e") && digit && !exponent) exponent = 1'b1;
      else if ((c == "+" || c == "-") && i > 0 && (word.getc(i - 1) == "E" || word.getc(i - 1) == "e")) ;
      else return 1'b0;
    end
    return digit;
  endfunction

  // a bracketed hex value of length bits; higher bits must be zero
  function automatic bit hex_value(string word, int length, int line, string field, output logic [63:0] value);
    byte c;
    logic [3:0] digit;
    value = '0;
    if (word.len() < 2 || word.getc(0) != CHAR_OPEN) begin
      problem(line, $sformatf("%s needs a bracketed hex value, not '%s'", field, word));
      return 1'b0;
    end
    for (int i = 1; i < word.len(); i++) begin
      c = word.getc(i);
      if (c >= "0" && c <= "9") digit = 4'(c - "0");
      else if (c >= "A" && c <= "F") digit = 4'(c - "A" + 10);
      else if (c >= "a" && c <= "f") digit = 4'(c - "a" + 10);
      else begin
        problem(line, $sformatf("%s holds '%s', not a hex digit", field, string'(c)));
        return 1'b0;
      end
      if (value[63:60] != 4'd0) begin
        problem(line, $sformatf("%s is longer than 64 bits", field));
        return 1'b0;
      end
      value = {value[59:0], digit};
    end
    if (length < 64 && (value >> length) != 64'd0) begin
      problem(line, $sformatf("%s sets bits above its length of %0d", field, length));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] ones(int length);
    return length >= 64 ? '1 : (64'd1 << length) - 64'd1;
  endfunction

  // one TCK cycle: TMS and TDI from the falling edge, jtag_tdo read just before the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge sample);
    tdo_value = tdo;
    @(posedge tck);
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  // a scan from Run-Test/Idle through Shift-IR or Shift-DR and back to Run-Test/Idle
  task automatic shift(input bit ir, input int length, input logic [63:0] value, output logic [63:0] captured,
                       output int update_tck);
    logic bit_out;
    captured = '0;
    if (tap_state == "RESET") move(1'b0);
    move(1'b1);
    if (ir) move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    move(1'b1);
    update_tck = tck_count;
    move(1'b0);
    tap_state = "IDLE";
  endtask

  // one statement; with run clear only checked, with run set applied
  task automatic statement(input string words [$], input int line, input bit run);
    string command;
    int n;
    command = words[0].toupper();
    n = words.size();
    for (int i = 1; i < n; i++) if (words[i].getc(0) != CHAR_OPEN) words[i] = words[i].toupper();

    if (command == "FREQUENCY") begin
      if (n == 1) return;
      if (n != 3 || !is_real(words[1]) || words[2] != "HZ") begin
        problem(line, "FREQUENCY needs a frequency and HZ");
        return;
      end
      if (1.0e9 / TCK_PERIOD > words[1].atoreal() * 1.000001) begin
        problem(line, $sformatf("the bench's TCK of %0.1f MHz is faster than FREQUENCY %s HZ", 1.0e3 / TCK_PERIOD, words[1]));
      end
    end else if (command == "TRST") begin
      if (n != 2 || !(words[1] inside {"ON", "OFF"})) begin
        problem(line, "TRST is played with ON or OFF only");
        return;
      end
      if (run) begin
        @(negedge tck);
        trst_n = words[1] == "OFF";
      end
      trst_on = words[1] == "ON";
      if (trst_on) tap_state = "RESET";
    end else if (command inside {"HIR", "HDR", "TIR", "TDR"}) begin
      if (n != 2 || words[1] != "0") problem(line, $sformatf("%s is played with length 0 only", command));
    end else if (command inside {"ENDIR", "ENDDR"}) begin
      if (n != 2 || words[1] != "IDLE") problem(line, $sformatf("%s is played with IDLE only", command));
    end else if (command == "STATE") begin
      if (n != 2 || !(words[1] inside {"RESET", "IDLE"})) begin
        problem(line, "STATE is played with one of RESET and IDLE only");
        return;
      end
      if (trst_on) begin
        problem(line, "STATE while TRST is ON (jtag_trst_n low)");
        return;
      end
      if (words[1] == "RESET") begin
        if (run) repeat (5) move(1'b1);
        tap_state = "RESET";
      end else begin
        if (run && tap_state == "RESET") move(1'b0);
        tap_state = "IDLE";
      end
    end else if (command == "SIR" || command == "SDR") begin
      bit ir;
      int length;
      bit seen [string];
      logic [63:0] values [string];
      logic [63:0] captured;
      int update_tck;
      scan_t record;
      ir = command == "SIR";
      if (n < 2 || !is_integer(words[1]) || words[1].atoi() < 1 || words[1].atoi() > 64) begin
        problem(line, $sformatf("%s needs a length from 1 to 64", command));
        return;
      end
      length = words[1].atoi();
      if (n % 2 != 0) begin
        problem(line, $sformatf("%s needs a bracketed value after each of TDI, TDO, MASK and SMASK", command));
        return;
      end
      for (int i = 2; i < n; i += 2) begin
        logic [63:0] value;
        if (!(words[i] inside {"TDI", "TDO", "MASK", "SMASK"})) begin
          problem(line, $sformatf("%s has no field %s", command, words[i]));
          return;
        end
        if (seen.exists(words[i])) begin
          problem(line, $sformatf("%s gives %s twice", command, words[i]));
          return;
        end
        if (!hex_value(words[i + 1], length, line, words[i], value)) return;
        seen[words[i]] = 1'b1;
        values[words[i]] = value;
      end
      if (!seen.exists("TDI")) begin
        if (last_length[ir] != length) begin
          problem(line, $sformatf("%s %0d without TDI, and no earlier %s of that length", command, length, command));
          return;
        end
        values["TDI"] = last_tdi[ir];
      end
      if (!seen.exists("MASK")) values["MASK"] = last_length[ir] == length ? last_mask[ir] : ones(length);
      if (!seen.exists("SMASK")) values["SMASK"] = last_length[ir] == length ? last_smask[ir] : ones(length);
      last_length[ir] = length;
      last_tdi[ir] = values["TDI"];
      last_mask[ir] = values["MASK"];
      last_smask[ir] = values["SMASK"];
      if (trst_on) begin
        problem(line, $sformatf("%s while TRST is ON (jtag_trst_n low)", command));
        return;
      end
      if (run) begin
        shift(ir, length, values["TDI"], captured, update_tck);
        if (ir) begin
          instruction = values["TDI"];
          instruction_length = length;
        end
        record.file = file_name;
        record.line = line;
        record.play = plays;
        record.ir = ir;
        record.length = length;
        record.instruction = instruction;
        record.instruction_length = instruction_length;
        record.tdi = values["TDI"];
        record.captured = captured & ones(length);
        record.compared = seen.exists("TDO");
        record.tdo = seen.exists("TDO") ? values["TDO"] : '0;
        record.mask = values["MASK"];
        record.mismatch = record.compared && ((record.captured & record.mask) !== (record.tdo & record.mask));
        record.unknown = $isunknown(record.captured);
        record.update_tck = update_tck;
        scans.push_back(record);
        if (record.compared) begin
          $display("svf: %s line %0d: %s %0d read 0x%0h, expected 0x%0h mask 0x%0h: %s", file_name, line, command,
                   length, record.captured, record.tdo, record.mask, record.mismatch ? "MISMATCH" : "ok");
        end else begin
          $display("svf: %s line %0d: %s %0d read 0x%0h, not compared", file_name, line, command, length, record.captured);
        end
      end else begin
        tap_state = "IDLE";
      end
    end else if (command == "RUNTEST") begin
      int i;
      int count;
      real min_time;
      real max_time;
      int cycles;
      i = 1;
      count = 0;
      min_time = 0.0;
      max_time = -1.0;
      if (i < n && words[i] inside {"IDLE", "RESET", "DRPAUSE", "IRPAUSE"}) begin
        if (words[i] != "IDLE") begin
          problem(line, "RUNTEST is played in IDLE only");
          return;
        end
        i++;
      end
      if (i + 1 < n && words[i + 1] inside {"TCK", "SCK"}) begin
        if (words[i + 1] != "TCK" || !is_integer(words[i])) begin
          problem(line, "RUNTEST counts are played in TCK cycles only");
          return;
        end
        count = words[i].atoi();
        i += 2;
      end
      if (i + 1 < n && words[i + 1] == "SEC") begin
        if (!is_real(words[i])) begin
          problem(line, $sformatf("RUNTEST time '%s' is not a number", words[i]));
          return;
        end
        min_time = words[i].atoreal();
        i += 2;
        if (i < n && words[i] == "MAXIMUM") begin
          if (i + 2 >= n || words[i + 2] != "SEC" || !is_real(words[i + 1])) begin
            problem(line, "RUNTEST MAXIMUM needs a time and SEC");
            return;
          end
          max_time = words[i + 1].atoreal();
          i += 3;
        end
      end
      if (i < n && words[i] == "ENDSTATE") begin
        if (i + 1 >= n || words[i + 1] != "IDLE") begin
          problem(line, "RUNTEST ENDSTATE is played with IDLE only");
          return;
        end
        i += 2;
      end
      if (i != n) begin
        problem(line, $sformatf("RUNTEST does not take '%s' there", words[i]));
        return;
      end
      cycles = count;
      if (min_time > 0.0 && $rtoi(min_time * 1.0e9 / TCK_PERIOD + 0.999999) > cycles) cycles = $rtoi(min_time * 1.0e9 / TCK_PERIOD + 0.999999);
      if (cycles == 0) begin
        problem(line, "RUNTEST without a count or a time");
        return;
      end
      if (max_time >= 0.0 && cycles * TCK_PERIOD * 1.0e-9 > max_time) begin
        problem(line, $sformatf("RUNTEST of %0d TCK cycles exceeds its MAXIMUM", cycles));
        return;
      end
      if (trst_on) begin
        problem(line, "RUNTEST while TRST is ON (jtag_trst_n low)");
        return;
      end
      if (run) begin
        if (tap_state == "RESET") move(1'b0);
        repeat (cycles) move(1'b0);
        $display("svf: %s line %0d: RUNTEST %0d TCK cycles in Run-Test/Idle", file_name, line, cycles);
      end
      tap_state = "IDLE";
    end else begin
      problem(line, $sformatf("statement %s is not played", command));
    end
  endtask

  function automatic void clear_kept();
    for (int k = 0; k < 2; k++) begin
      last_length[k] = 0;
      last_tdi[k] = '0;
      last_mask[k] = '0;
      last_smask[k] = '0;
    end
  endfunction

  // read the file, check every statement, then play them; returns the problems found
  task automatic play(input string path, output int found);
    int fd;
    int c;
    string text;
    string saved_state;
    bit saved_trst;
    problems = 0;
    file_name = path;
    plays++;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      problem(0, "the file cannot be read");
      found = problems;
      return;
    end
    text = "";
    forever begin
      c = $fgetc(fd);
      if (c < 0) break;
      text = {text, string'(byte'(c))};
    end
    $fclose(fd);
    if (!split_file(text)) begin
      found = problems;
      return;
    end
    if (statement_words.size() == 0) problem(0, "the file holds no statement");
    saved_state = tap_state;
    saved_trst = trst_on;
    clear_kept();
    foreach (statement_words[k]) statement(statement_words[k], statement_lines[k], 1'b0);
    tap_state = saved_state;
    trst_on = saved_trst;
    if (problems > 0) begin
      $display("svf: %s not played: %0d statements not understood or not supported", path, problems);
      found = problems;
      return;
    end
    $display("svf: playing %s, %0d statements, at TCK %0d", path, statement_words.size(), tck_count);
    clear_kept();
    foreach (statement_words[k]) statement(statement_words[k], statement_lines[k], 1'b1);
    found = problems;
  endtask

endmodule
