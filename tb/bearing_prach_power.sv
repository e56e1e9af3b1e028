// Clock gate and SRAM activity shared with the testbench

package bearing_prach_power;

  // Set by the testbench for the coming clk_core edge
  bit judging = 1'b0;
  bit idle = 1'b0;

  // Enabled cycles since time 0, by SRAM
  longint unsigned store_reads [6];
  longint unsigned store_writes [6];
  longint unsigned buffer_reads [2];
  longint unsigned buffer_writes [2];

  string violations [$];

  // Monitors bound in this build; the testbench's own build binds none
  int monitors = 0;

  // Return the digit that follows the first occurrence of a prefix in a name, or -1
  function automatic int index_after(string name, string prefix);
    for (int i = 0; i + prefix.len() < name.len(); i++)
      if (name.substr(i, i + prefix.len() - 1) == prefix) begin
        byte digit;
        digit = name[i + prefix.len()];
        return (digit >= "0" && digit <= "9") ? int'(digit - "0") : -1;
      end
    return -1;
  endfunction

  function automatic bit contains(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
