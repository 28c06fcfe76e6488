// Memory error injection
package stb_ram_inject_pkg;

  // Armed injections, one per index of the three queues
  string       armed_name[$];
  int          armed_row[$];
  logic [45:0] armed_flip[$];
  int          fired = 0;

  // Instance paths are compared without escapes or blanks and with "/" read
  // as ".", so one name serves the RTL hierarchy and a flattened netlist.
  // A bench names a macro by a part of its path that is unique, for example
  // "gen_bank[1].u_bank.u_drain_lo" for the low half of bank 1's drain copy.
  function automatic string normalize(string path);
    string result;
    result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == "/")
        result = {result, "."};
      else if (path[index] != "\\" && path[index] != " ")
        result = {result, path.substr(index, index)};
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part)
        return 1;
    end
    return 0;
  endfunction

  // Arm one injection for the next write of a row
  function automatic void arm(string name, int row, logic [45:0] flip);
    armed_name.push_back(normalize(name));
    armed_row.push_back(row);
    armed_flip.push_back(flip);
  endfunction

  // Disarm every injection
  function automatic void clear();
    armed_name.delete();
    armed_row.delete();
    armed_flip.delete();
  endfunction

  function automatic int armed_count();
    return armed_name.size();
  endfunction

  function automatic int fired_count();
    return fired;
  endfunction

  // Take the flip mask of the first matching injection and disarm it
  function automatic logic [45:0] take(string path, int row);
    string name;
    logic [45:0] flip;
    name = normalize(path);
    for (int index = 0; index < armed_name.size(); index++) begin
      if (armed_row[index] == row && contains(name, armed_name[index])) begin
        flip = armed_flip[index];
        armed_name.delete(index);
        armed_row.delete(index);
        armed_flip.delete(index);
        fired++;
        return flip;
      end
    end
    return '0;
  endfunction

endpackage
