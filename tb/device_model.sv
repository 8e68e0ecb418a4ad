`timescale 1ns / 1ps

package device_model_pkg;

  typedef struct {
    bit          write;
    logic [31:0] address;
    logic [7:0]  strobe;
    logic [63:0] data;
  } device_access_t;

  // One block of device registers per thread at 0xF000_0000 + 0x100 * block.
  // Offset 0x00 to 0x07 is plain storage, 0x08 and 0x0C are pop counters that advance on
  // every read of any of their bytes, 0x10 counts the writes to the block and 0x14 holds
  // the last value written to it.
  class device_model;

    localparam int BLOCKS = 4;

    logic [7:0]  storage [BLOCKS][8];
    logic [31:0] counter_a [BLOCKS];
    logic [31:0] counter_b [BLOCKS];
    logic [31:0] writes [BLOCKS];
    logic [31:0] control [BLOCKS];
    device_access_t log [BLOCKS][$];

    function new();
      for (int block = 0; block < BLOCKS; block++) begin
        for (int offset = 0; offset < 8; offset++)
          storage[block][offset] = 8'(64 + 16 * block + offset);
        counter_a[block] = 32'h1000_0000 + 32'h100 * block;
        counter_b[block] = 32'h2000_0000 + 32'h100 * block;
        writes[block] = 0;
        control[block] = 0;
      end
    endfunction

    static function int block_of(logic [31:0] address);
      return int'(address[9:8]);
    endfunction

    // byte lanes of one access inside its aligned double word
    static function logic [7:0] strobe_of(logic [31:0] address, int bytes);
      return 8'((1 << bytes) - 1) << address[2:0];
    endfunction

    function logic [63:0] access(bit write, logic [31:0] address, logic [7:0] strobe, logic [63:0] write_data);
      int block = block_of(address);
      logic [7:0] offset_base = {address[7:3], 3'b000};
      logic [63:0] read_data = {8{8'hee}};
      device_access_t entry;

      entry.write = write;
      entry.address = address;
      entry.strobe = strobe;
      entry.data = '0;
      for (int lane = 0; lane < 8; lane++)
        if (strobe[lane])
          entry.data[lane*8 +: 8] = write_data[lane*8 +: 8];
      if (!write)
        entry.data = '0;

      for (int word = 0; word < 2; word++) begin
        logic [3:0] lanes = strobe[word*4 +: 4];
        logic [7:0] offset = 8'(int'(offset_base) + 4 * word);
        logic [31:0] value;
        if (lanes == 0)
          continue;
        if (write) begin
          if (offset < 8) begin
            for (int lane = 0; lane < 4; lane++)
              if (lanes[lane])
                storage[block][int'(offset) + lane] = write_data[(word*4 + lane)*8 +: 8];
          end else if (offset == 8'h14) begin
            value = control[block];
            for (int lane = 0; lane < 4; lane++)
              if (lanes[lane])
                value[lane*8 +: 8] = write_data[(word*4 + lane)*8 +: 8];
            control[block] = value;
          end
        end else begin
          case (offset)
            8'h00, 8'h04:
              for (int lane = 0; lane < 4; lane++)
                value[lane*8 +: 8] = storage[block][int'(offset) + lane];
            8'h08: begin
              value = counter_a[block];
              counter_a[block] = counter_a[block] + 32'h11;
            end
            8'h0c: begin
              value = counter_b[block];
              counter_b[block] = counter_b[block] + 32'h101;
            end
            8'h10: value = writes[block];
            8'h14: value = control[block];
            default: value = 32'h0;
          endcase
          for (int lane = 0; lane < 4; lane++)
            if (lanes[lane])
              read_data[(word*4 + lane)*8 +: 8] = value[lane*8 +: 8];
        end
      end

      if (write)
        writes[block] = writes[block] + 1;
      log[block].push_back(entry);
      return read_data;
    endfunction

  endclass

endpackage
