// Behavioural model of the kit's 256x128 SRAM macro
module fakeram_256x128 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [127:0]  wd_in,
  output logic [127:0]  rd_out
);

  logic [127:0] memory [256];
  string instance_name;

  initial instance_name = $sformatf("%m");

  function automatic logic [127:0] read_word(logic [7:0] addr);
    logic [127:0] word;

    word = memory[addr];
    if (dbe_mem_fault_pkg::any_fault())
      word = dbe_mem_fault_pkg::faulty_word(instance_name, int'(addr), 128, word);
    return word;
  endfunction

  // The read returns the old word on a write cycle. An unknown control spoils
  // the read, and the whole array when a write may have taken place.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && $isunknown({ce_in, we_in, addr_in})) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        foreach (memory[i])
          memory[i] <= 'x;
      end
    end else if (ce_in) begin
      rd_out <= read_word(addr_in);
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
