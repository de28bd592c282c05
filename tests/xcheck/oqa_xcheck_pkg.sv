// ============================================================================
// oqa_xcheck_pkg.sv : unknown-value checks on output ports
// ============================================================================

package oqa_xcheck_pkg;

  // One checker per clock. It counts the rising edges of its clock from time
  // 0 and from the reset release, and reports the first miss of each port
  // only, so a stuck X does not flood the log.
  class port_checker;

    string       clock_name;
    longint      cycle;
    longint      release_cycle;
    bit          released;
    int unsigned checks;
    int unsigned misses;
    bit          reported [string];

    function new(string clock_name);
      this.clock_name = clock_name;
      cycle           = 0;
      release_cycle   = 0;
      released        = 1'b0;
      checks          = 0;
      misses          = 0;
    endfunction

    function void edge_seen();
      cycle++;
    endfunction

    function void release_seen();
      released      = 1'b1;
      release_cycle = cycle;
    endfunction

    // edges since the reset pin rose, or -1 while it is low
    function longint since_release();
      return released ? cycle - release_cycle : -1;
    endfunction

    function string where();
      if (!released) begin
        return $sformatf("%s cycle %0d (reset asserted)", clock_name, cycle);
      end
      return $sformatf("%s cycle %0d (edge %0d after reset release)", clock_name, cycle, since_release());
    endfunction

    function void known(string port, logic [63:0] value);
      checks++;
      if ($isunknown(value)) begin
        miss(port, $sformatf("X or Z on %s at %s, value %0h", port, where(), value));
      end
    endfunction

    function void equal(string port, logic [63:0] value, logic [63:0] wanted);
      checks++;
      if (value !== wanted) begin
        miss(port, $sformatf("%s is %0h at %s, %0h expected", port, value, where(), wanted));
      end
    endfunction

    function void miss(string port, string text);
      misses++;
      if (!reported.exists(port)) begin
        reported[port] = 1'b1;
        $error("%s", text);
      end
    endfunction

  endclass

  // set bits of a sample mask
  function automatic int unsigned ones(logic [63:0] mask);
    int unsigned count = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      count += mask[bit_index];
    end
    return count;
  endfunction

endpackage
