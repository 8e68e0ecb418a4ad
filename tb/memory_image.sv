`timescale 1ns / 1ps

package memory_image_pkg;

  class memory_image;

    logic [63:0] data [int unsigned];
    bit written [int unsigned];

    // untouched memory reads as a pattern of its address, so a stale or misplaced line shows
    static function logic [63:0] background(int unsigned index);
      logic [31:0] address = index << 3;
      return {address ^ 32'h5a5a_0004, address ^ 32'ha5a5_0000};
    endfunction

    function logic [63:0] read64(logic [31:0] address);
      int unsigned index = address >> 3;
      if (data.exists(index))
        return data[index];
      return background(index);
    endfunction

    function void write64(logic [31:0] address, logic [63:0] value, logic [7:0] strobe);
      int unsigned index = address >> 3;
      logic [63:0] merged = read64(address);
      for (int lane = 0; lane < 8; lane++)
        if (strobe[lane])
          merged[lane*8 +: 8] = value[lane*8 +: 8];
      data[index] = merged;
      written[index] = 1;
    endfunction

    function logic [31:0] read(logic [31:0] address, int bytes);
      logic [63:0] dword = read64(address);
      logic [63:0] shifted = dword >> (8 * address[2:0]);
      case (bytes)
        1: return {24'b0, shifted[7:0]};
        2: return {16'b0, shifted[15:0]};
        default: return shifted[31:0];
      endcase
    endfunction

    function void write(logic [31:0] address, logic [31:0] value, int bytes);
      logic [7:0] strobe = 8'((1 << bytes) - 1) << address[2:0];
      logic [63:0] lanes = {32'b0, value} << (8 * address[2:0]);
      write64(address, lanes, strobe);
    endfunction

    // program loading, which is not counted as a write
    function void load_word(logic [31:0] address, logic [31:0] value);
      int unsigned index = address >> 3;
      logic [63:0] dword = read64(address);
      if (address[2])
        dword[63:32] = value;
      else
        dword[31:0] = value;
      data[index] = dword;
    endfunction

    function memory_image copy();
      memory_image duplicate;
      duplicate = new();
      duplicate.data = data;
      return duplicate;
    endfunction

  endclass

endpackage
