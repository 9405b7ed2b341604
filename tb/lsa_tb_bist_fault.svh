// Stuck read data bits for the BIST compare

localparam int NUM_MACROS = 14;

function automatic string macro_name(int macro);
  if (macro < 8)
    return $sformatf("match bank %0d", macro);
  if (macro < 12)
    return $sformatf("latency histogram %0d", macro - 8);
  return $sformatf("skew histogram %0d", macro - 12);
endfunction

// Stick one bit of a macro's read data, in one word or, with word -1, in every word.
task automatic macro_fault(int macro, int word, int bit_index, int value);
  int width;
  int depth;
  if (macro < 0 || macro >= NUM_MACROS) begin
    report_error($sformatf("fault on macro %0d, but the BIST has macros 0 to %0d", macro, NUM_MACROS - 1));
    return;
  end
  width = macro < 12 ? 128 : 256;
  depth = macro < 12 ? 256 : 64;
  if (word < -1 || word >= depth || bit_index < 0 || bit_index >= width || value < 0 || value > 1) begin
    report_error($sformatf("%s has %0d words of %0d bits: no bit %0d of word %0d to stick at %0d", macro_name(macro),
                           depth, width, bit_index, word, value));
    return;
  end
  lsa_macro_faults::stuck_word = word;
  lsa_macro_faults::stuck_bit = bit_index;
  lsa_macro_faults::stuck_value = value[0];
  lsa_macro_faults::faulty_reads = 0;
  lsa_macro_faults::stuck_macro = macro;
  say($sformatf("macro %0d (%s): read data bit %0d stuck at %0d in %s", macro, macro_name(macro), bit_index, value,
                word < 0 ? "every word" : $sformatf("word %0d", word)));
endtask

task automatic macro_fault_off();
  if (lsa_macro_faults::stuck_macro >= 0)
    say($sformatf("fault on macro %0d removed after %0d accesses with the bit stuck", lsa_macro_faults::stuck_macro,
                  lsa_macro_faults::faulty_reads));
  lsa_macro_faults::stuck_macro = -1;
endtask

// Script command: fault MACRO WORD BIT VALUE, or fault off
task automatic fault_command(string line);
  string word;
  string first;
  int macro, address, bit_index, value;
  void'($sscanf(line, "%s %s", word, first));
  if (first == "off") begin
    macro_fault_off();
  end else if ($sscanf(line, "%s %d %d %d %d", word, macro, address, bit_index, value) == 5) begin
    macro_fault(macro, address, bit_index, value);
  end else begin
    report_error({"cannot read the fault command: ", line});
  end
endtask
