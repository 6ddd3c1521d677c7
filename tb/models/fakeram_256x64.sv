// Behavioural model of the kit's 256x64 SRAM macro
module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out
);

  logic [63:0] memory [256];
  string instance_name;

  initial instance_name = $sformatf("%m");

  function automatic logic [63:0] read_word(logic [7:0] addr);
    logic [63:0] word;

    word = memory[addr];
    if (dbe_mem_fault_pkg::any_fault())
      word = 64'(dbe_mem_fault_pkg::faulty_word(instance_name, int'(addr), 64, 128'(word)));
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
