// ============================================================================
// ece_tb_fault_pkg.sv
// Fault injection settings for the macro models
// ============================================================================

package ece_tb_fault_pkg;

  // --------------------------------------------------------------------------
  // Injection settings
  // --------------------------------------------------------------------------

  // A model takes a fault when every dot-separated name of its path pattern
  // appears, in order, among the instance names of the model's own path.
  string stuck_paths[$];
  int    stuck_bits[$];
  bit    stuck_values[$];

  // Coupling faults: a write to the aggressor word forces one bit of the
  // victim word. March C- finds them only through the order of its reads
  // and writes, so an engine with a changed order misses them.
  string couple_paths[$];
  int    couple_aggressors[$];
  int    couple_victims[$];
  int    couple_bits[$];
  bit    couple_values[$];

  // Raised on every change, so each model compares its path once per change
  int    generation    = 0;

  // Faults taken by the models since the last change
  int    faulty_models = 0;

  // Writes that every macro model has taken, cleared by the bench
  int    macro_writes  = 0;

  function automatic void arm(string path, int bit_index, bit value);
    stuck_paths.push_back(path);
    stuck_bits.push_back(bit_index);
    stuck_values.push_back(value);
    faulty_models = 0;
    generation++;
  endfunction

  function automatic void arm_coupling(string path, int aggressor, int victim, int bit_index, bit value);
    couple_paths.push_back(path);
    couple_aggressors.push_back(aggressor);
    couple_victims.push_back(victim);
    couple_bits.push_back(bit_index);
    couple_values.push_back(value);
    faulty_models = 0;
    generation++;
  endfunction

  function automatic void disarm();
    stuck_paths.delete();
    stuck_bits.delete();
    stuck_values.delete();
    couple_paths.delete();
    couple_aggressors.delete();
    couple_victims.delete();
    couple_bits.delete();
    couple_values.delete();
    faulty_models = 0;
    generation++;
  endfunction

  // --------------------------------------------------------------------------
  // Path matching
  // --------------------------------------------------------------------------

  // A flattened netlist names a macro by an escaped identifier such as
  // \u_mem_b0_d0_h0.u_mem, so backslashes and spaces are dropped first.
  function automatic void split_names(string text, ref string names[$]);
    string plain;
    int    start;
    plain = "";
    foreach (text[i])
      if (text[i] != "\\" && text[i] != " ")
        plain = {plain, string'(text[i])};
    names.delete();
    start = 0;
    for (int i = 0; i <= plain.len(); i++) begin
      if (i == plain.len() || plain[i] == ".") begin
        if (i > start)
          names.push_back(plain.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // A netlist flattened for simulation may prefix an instance name, as in
  // u_u_mem_b0_d0_h0 for u_mem_b0_d0_h0, so a name also matches as the
  // suffix after an underscore.
  function automatic bit name_matches(string have, string want);
    int offset;
    if (have == want)
      return 1'b1;
    offset = have.len() - want.len();
    return offset > 0 && have[offset - 1] == "_" && have.substr(offset, have.len() - 1) == want;
  endfunction

  function automatic bit path_matches(string path, string pattern);
    string have[$];
    string want[$];
    int    next;
    split_names(path, have);
    split_names(pattern, want);
    if (want.size() == 0)
      return 1'b0;
    next = 0;
    foreach (have[i]) begin
      if (next < want.size() && name_matches(have[i], want[next]))
        next++;
    end
    return next == want.size();
  endfunction

endpackage
