// Behavioural model of the kit's 128x64 SRAM macro
module fakeram7_128x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [6:0]    addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out
);

  logic [63:0] memory [128];
  string instance_name;
  bit x_power_up;
  bit zero_power_up;
  int random_state;

  // The array starts with random bits, and an unknown control that may write
  // scrambles it the same way. An SRAM never holds X, and an X-filled array
  // would spread X into results that the design is allowed to compute from
  // unwritten words. Each instance draws from its own seed, made from the
  // simulator's seed and the instance name. +sram_x_power_up brings back the
  // X array, and +sram_zero_power_up starts it at zero, so that two copies of a
  // design side by side start alike.
  function automatic logic [63:0] power_up_word();
    if (x_power_up)
      return 'x;
    if (zero_power_up)
      return '0;
    return {$random(random_state), $random(random_state)};
  endfunction

  initial begin
    instance_name = $sformatf("%m");
    x_power_up = $test$plusargs("sram_x_power_up");
    zero_power_up = $test$plusargs("sram_zero_power_up");
    random_state = $urandom;
    foreach (instance_name[i])
      random_state = (random_state ^ int'(instance_name[i])) * 16777619;
    foreach (memory[i])
      memory[i] = power_up_word();
  end

  function automatic logic [63:0] read_word(logic [6:0] addr);
    logic [63:0] word;

    word = memory[addr];
    if (dbe_mem_fault_pkg::any_fault())
      word = 64'(dbe_mem_fault_pkg::faulty_word(instance_name, int'(addr), 64, 128'(word)));
    return word;
  endfunction

  // The read returns the old word on a write cycle. An unknown control spoils
  // the read, and scrambles the whole array when a write may have taken place.
  // A plain always block, since the initial block writes the array too.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && $isunknown({ce_in, we_in, addr_in})) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        foreach (memory[i])
          memory[i] <= power_up_word();
      end
    end else if (ce_in) begin
      rd_out <= read_word(addr_in);
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
