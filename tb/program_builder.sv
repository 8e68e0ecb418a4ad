`timescale 1ns / 1ps

package program_builder_pkg;

  import memory_image_pkg::*;

  class program_builder;

    memory_image image;
    logic [31:0] here;

    function new(memory_image target, logic [31:0] origin);
      image = target;
      here = origin;
    endfunction

    function void org(logic [31:0] origin);
      here = origin;
    endfunction

    function logic [31:0] emit(logic [31:0] instruction);
      logic [31:0] address = here;
      image.load_word(here, instruction);
      here += 4;
      return address;
    endfunction

    function void put(logic [31:0] instruction);
      void'(emit(instruction));
    endfunction

    // a forward branch or jump is emitted as a hole and filled once its target is known
    function logic [31:0] hole();
      return emit(rv32::nop());
    endfunction

    function void patch(logic [31:0] address, logic [31:0] instruction);
      image.load_word(address, instruction);
    endfunction

    function int offset_to(logic [31:0] from, logic [31:0] target);
      return int'(target) - int'(from);
    endfunction

    function void li(int rd, logic [31:0] value);
      logic [31:0] low = {{20{value[11]}}, value[11:0]};
      logic [31:0] high = value - low;
      if (high == 0) begin
        put(rv32::addi(rd, 0, int'(low)));
      end else begin
        put(rv32::lui(rd, int'(high[31:12])));
        if (low != 0)
          put(rv32::addi(rd, rd, int'(low)));
      end
    endfunction

    function void nops(int count);
      for (int index = 0; index < count; index++)
        put(rv32::nop());
    endfunction

    function void word(logic [31:0] address, logic [31:0] value);
      image.load_word(address, value);
    endfunction

  endclass

endpackage
