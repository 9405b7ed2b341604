// Macro read faults of the testbench

`ifndef LSA_MACRO_FAULTS_SVH
`define LSA_MACRO_FAULTS_SVH

// The testbench sets the fault here and the macro models apply it to their read data, so the bench
// never reaches into the design. The models read it only when LSA_MACRO_FAULTS is defined.
package lsa_macro_faults;

  // macro as MBIST_STATUS numbers it, or -1 for no fault; word -1 sticks the bit in every word
  int     stuck_macro = -1;
  int     stuck_word = -1;
  int     stuck_bit = 0;
  logic   stuck_value = 1'b0;
  longint faulty_reads = 0;

  // Index in brackets after the first occurrence of name in path, or -1.
  function automatic int index_after(string path, string name);
    int value;
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) != name)
        continue;
      value = 0;
      for (int position = start + name.len(); position < path.len(); position++) begin
        if (path[position] == "]")
          return value;
        if (path[position] < "0" || path[position] > "9")
          return -1;
        value = 10 * value + int'(path[position] - "0");
      end
      return -1;
    end
    return -1;
  endfunction

  // Number a macro by its instance path: match banks 0 to 7, latency histograms 8 to 11, skew histograms 12 and 13.
  // The generate names stay in the flat names of a netlist, so this also holds there.
  function automatic int number_of(string path);
    int index;
    index = index_after(path, "g_bank[");
    if (index >= 0)
      return index;
    index = index_after(path, "g_lat_hist[");
    if (index >= 0)
      return 8 + index;
    index = index_after(path, "g_skew_hist[");
    if (index >= 0)
      return 12 + index;
    return -1;
  endfunction

  function automatic bit hits(int macro, int address);
    return stuck_macro >= 0 && macro == stuck_macro && (stuck_word < 0 || stuck_word == address);
  endfunction

endpackage

`endif
