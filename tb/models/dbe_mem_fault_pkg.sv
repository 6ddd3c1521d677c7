// Stuck-at fault for one SRAM macro instance, set by a testbench
package dbe_mem_fault_pkg;

  // Faulty instance: any part of its hierarchical name, empty for none
  string fault_path = "";
  int    fault_addr = 0;
  int    fault_bit = 0;
  bit    fault_value = 1'b0;

  // Netlists print the hierarchy with other separators and escaped names, so
  // both sides are compared with dots for separators and without escapes.
  function automatic string plain_name(string name);
    string result;

    result = "";
    foreach (name[i]) begin
      if (name[i] == "/")
        result = {result, "."};
      else if (name[i] != "\\" && name[i] != " ")
        result = {result, string'(name[i])};
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    int last;

    last = text.len() - part.len();
    for (int i = 0; i <= last; i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // True when the fault sits in this instance, at this address, within the word
  function automatic bit fault_here(string instance_name, int addr, int width);
    if (fault_path == "" || addr != fault_addr || fault_bit < 0 || fault_bit >= width)
      return 1'b0;
    return contains(plain_name(instance_name), plain_name(fault_path));
  endfunction

endpackage
