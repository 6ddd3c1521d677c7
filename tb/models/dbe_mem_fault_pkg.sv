// Stuck-at faults for SRAM macro instances, set by a testbench
package dbe_mem_fault_pkg;

  // Single fault: any part of the faulty instance's hierarchical name, empty for none
  string fault_path = "";
  int    fault_addr = 0;
  int    fault_bit = 0;
  bit    fault_value = 1'b0;

  // Further faults, one stuck bit each, added with add_fault
  typedef struct {
    string path;
    int    addr;
    int    bit_index;
    bit    value;
  } stuck_bit_t;

  stuck_bit_t faults[$];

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

  function automatic void add_fault(string path, int addr, int bit_index, bit value);
    stuck_bit_t fault;

    fault.path = plain_name(path);
    fault.addr = addr;
    fault.bit_index = bit_index;
    fault.value = value;
    faults.push_back(fault);
  endfunction

  // Models ask this first, so that a fault-free read stays as cheap as a plain one
  function automatic bit any_fault();
    return fault_path != "" || faults.size() != 0;
  endfunction

  // A word of this instance as read: the bits that a fault holds at this
  // address take its stuck value, the others are as stored
  function automatic logic [127:0] faulty_word(string instance_name, int addr, int width, logic [127:0] stored);
    logic [127:0] word;

    word = stored;
    if (fault_path != "" && addr == fault_addr && fault_bit >= 0 && fault_bit < width) begin
      if (contains(plain_name(instance_name), plain_name(fault_path)))
        word[fault_bit] = fault_value;
    end
    foreach (faults[i]) begin
      if (faults[i].addr == addr && faults[i].bit_index >= 0 && faults[i].bit_index < width) begin
        if (contains(plain_name(instance_name), faults[i].path))
          word[faults[i].bit_index] = faults[i].value;
      end
    end
    return word;
  endfunction

endpackage
