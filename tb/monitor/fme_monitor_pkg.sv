// ============================================================================
// fme_monitor_pkg.sv
// Shared counts and names of the activity monitor
// ============================================================================

package fme_monitor_pkg;

  // --------------------------------------------------------------------------
  // Run totals
  // --------------------------------------------------------------------------

  // Path of the block instance, as the simulator prints it
  string       block_path = "";

  int unsigned macroblocks = 0;
  longint      gated_clocks = 0;
  int unsigned gates_seen = 0;
  int unsigned gated_registers = 0;
  int unsigned gates_unknown = 0;

  // --------------------------------------------------------------------------
  // Names
  // --------------------------------------------------------------------------

  // Escaped names of a netlist print with a backslash and a trailing space
  function automatic string plain(input string path);
    string name = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        name = {name, string'(path[i])};
    return name;
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    if (tail.len() > text.len())
      return 0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // Path of a cell inside the block, from the path of a monitor bound into it
  function automatic string cell_path(input string monitor_path);
    string path = plain(monitor_path);
    string top = plain(block_path);
    int last = path.len() - 1;
    while (last > 0 && path[last] != ".")
      last--;
    path = path.substr(0, last - 1);
    if (top != "" && path.len() > top.len() + 1 && path.substr(0, top.len()) == {top, "."})
      path = path.substr(top.len() + 1, path.len() - 1);
    return path;
  endfunction

  // Owner of a cell: u_win_a0 for u_win_a0.u_macro
  function automatic string owner(input string path);
    int last = path.len() - 1;
    while (last > 0 && path[last] != ".")
      last--;
    return last > 0 ? path.substr(0, last - 1) : path;
  endfunction

  function automatic string per_macroblock(input longint count);
    if (macroblocks == 0)
      return "-";
    return $sformatf("%0.2f", real'(count) / real'(macroblocks));
  endfunction

endpackage
