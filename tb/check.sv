`timescale 1ns / 1ps

package check;

  int failures = 0;
  int passes = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %t %s", $realtime, message);
  endfunction

  function automatic void equal(string what, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected)
      fail($sformatf("%s: got %h, expected %h", what, actual, expected));
    else
      passes++;
  endfunction

  function automatic void truth(string what, bit condition);
    if (!condition)
      fail(what);
    else
      passes++;
  endfunction

  // xorshift, so that every simulator draws the same sequence from one seed
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

endpackage
