`timescale 1ns / 1ps

module bus_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_req_valid,
  output logic        bus_req_ready,
  input  logic        bus_req_write,
  input  logic [2:0]  bus_req_id,
  input  logic [31:0] bus_req_addr,
  input  logic [63:0] bus_req_data,
  input  logic [7:0]  bus_req_strobe,
  input  logic        bus_req_last,
  output logic        bus_resp_valid,
  input  logic        bus_resp_ready,
  output logic [2:0]  bus_resp_id,
  output logic [63:0] bus_resp_data,
  output logic        bus_resp_last,
  output logic        bus_resp_error
);

  import memory_image_pkg::*;
  import device_model_pkg::*;

  localparam logic [31:0] UNCACHED_BASE = 32'hf000_0000;
  localparam int WRITEBACK_ID = 6;
  localparam int UNCACHED_ID = 7;

  typedef struct {
    int          id;
    logic [63:0] data;
    bit          last;
    bit          error;
    longint      due;
    logic [31:0] released_by;
  } beat_t;

  memory_image memory;
  device_model device;

  // settings
  int fill_latency = 30;
  int write_latency = 12;
  int uncached_latency = 8;
  int ready_percent = 100;
  int late_percent = 0;
  int late_max = 0;
  bit interleave = 0;
  int unsigned random_state = 32'h8765_4321;
  logic [31:0] error_base = 32'hffff_ffff;
  logic [31:0] error_limit = 32'hffff_ffff;
  logic [31:0] device_error = 32'hffff_ffff;
  int stretch [logic [31:0]];
  int last_beat_hold [logic [31:0]];
  logic [31:0] released_by [logic [31:0]];
  int release_latency = 60;
  bit probe_after_reset = 0;
  logic [31:0] writeback_error_line = 32'hffff_ffff;
  int writeback_errors = 0;

  // state
  beat_t pending [$];
  longint cycle = 0;
  bit read_busy [6];
  logic [31:0] read_line [6];
  bit writeback_busy = 0;
  int writeback_beats = 0;
  logic [31:0] writeback_line;
  bit writeback_failing = 0;
  bit uncached_busy = 0;
  bit request_held = 0;
  logic [144:0] request_fields;
  int presented = -1;

  // statistics
  int unsigned fills = 0;
  int unsigned writebacks = 0;
  int unsigned uncached_reads = 0;
  int unsigned uncached_writes = 0;
  int unsigned error_fills = 0;
  int unsigned writeback_beats_refused = 0;
  int unsigned stretched = 0;
  int unsigned released_early = 0;
  int unsigned refused_in_reset = 0;
  int unsigned failed_transfers = 0;
  int unsigned most_reads = 0;
  longint last_request = 0;
  longint first_error = -1;
  longint last_uncached_write = -1;
  logic [31:0] written_back [$];
  logic [31:0] failed_writebacks [$];
  longint writeback_error_taken = -1;
  longint last_read [logic [31:0]];
  longint last_fill_end [logic [31:0]];
  longint last_uncached_read = -1;
  longint fill_error_taken = -1;
  longint uncached_error_taken = -1;

  function automatic bit valid_strobe(logic [31:0] address, logic [7:0] strobe);
    for (int bytes = 1; bytes <= 4; bytes *= 2)
      if (address % bytes == 0 && strobe == device_model::strobe_of(address, bytes))
        return 1;
    return 0;
  endfunction

  function automatic void schedule(int id, logic [63:0] data, bit last, bit error, longint due,
                                   logic [31:0] released_by = 32'hffff_ffff);
    beat_t beat;
    beat.id = id;
    beat.data = data;
    beat.last = last;
    beat.error = error;
    beat.due = due;
    beat.released_by = released_by;
    if (check::chance(random_state, late_percent))
      beat.due += check::next_random(random_state) % (late_max + 1);
    pending.push_back(beat);
  endfunction

  // a stretched response is let go early by the read of the line that it waits for
  function automatic void release_waiting(logic [31:0] line);
    bit released = 0;
    foreach (pending[index])
      if (pending[index].released_by == line && pending[index].due > cycle + release_latency) begin
        pending[index].due = cycle + release_latency;
        released = 1;
      end
    released_early += released;
  endfunction

  function automatic logic [31:0] trigger_of(logic [31:0] address);
    return released_by.exists(address) ? released_by[address] : 32'hffff_ffff;
  endfunction

  function automatic void line_read();
    int id = int'(bus_req_id);
    logic [31:0] line = bus_req_addr;
    bit error = line >= error_base && line < error_limit;
    longint due = cycle + fill_latency - 1;
    int busy = 0;

    if (id > 5 || line[4:0] != 0 || bus_req_strobe != 8'hff || !bus_req_last || line >= UNCACHED_BASE)
      check::fail($sformatf("bus: malformed line read id %0d addr %h strobe %h last %b", id, line, bus_req_strobe, bus_req_last));
    if (id > 5)
      return;
    if (read_busy[id])
      check::fail($sformatf("bus: line read id %0d reused before its last beat", id));
    for (int other = 0; other < 6; other++)
      if (read_busy[other] && read_line[other] == line)
        check::fail($sformatf("bus: second outstanding read of line %h", line));
    if (writeback_busy && writeback_line == line || writeback_beats > 0 && writeback_line == line)
      check::fail($sformatf("bus: read of line %h before its write-back completed", line));

    release_waiting(line);
    read_busy[id] = 1;
    read_line[id] = line;
    last_read[line] = cycle;
    fills++;
    if (error)
      error_fills++;
    if (stretch.exists(line)) begin
      due += stretch[line];
      stretched++;
    end
    for (int beat = 0; beat < 4; beat++)
      schedule(id, memory.read64(line + 8 * beat), beat == 3, error,
               due + beat + (beat == 3 && last_beat_hold.exists(line) ? last_beat_hold[line] : 0), trigger_of(line));
    for (int other = 0; other < 6; other++)
      busy += read_busy[other];
    if (busy > most_reads)
      most_reads = busy;
  endfunction

  function automatic void line_write();
    if (bus_req_addr >= error_base && bus_req_addr < error_limit)
      check::fail($sformatf("bus: write-back to line %h, which never filled", bus_req_addr));
    if (writeback_beats == 0) begin
      if (writeback_busy)
        check::fail("bus: write-back started before the previous one was answered");
      writeback_line = bus_req_addr;
      writeback_failing = writeback_errors > 0 || bus_req_addr == writeback_error_line;
    end
    if (bus_req_addr != writeback_line || bus_req_addr[4:0] != 0 || bus_req_strobe != 8'hff || bus_req_last != (writeback_beats == 3))
      check::fail($sformatf("bus: malformed write-back beat %0d addr %h strobe %h last %b", writeback_beats, bus_req_addr, bus_req_strobe, bus_req_last));
    // a failed write-back leaves memory as it was
    if (!writeback_failing)
      memory.write64(writeback_line + 8 * writeback_beats, bus_req_data, 8'hff);
    writeback_beats++;
    if (writeback_beats == 4) begin
      written_back.push_back(writeback_line);
      writeback_beats = 0;
      writeback_busy = 1;
      writebacks++;
      if (writeback_failing) begin
        failed_writebacks.push_back(writeback_line);
        if (writeback_line == writeback_error_line)
          writeback_error_line = 32'hffff_ffff;
        else
          writeback_errors--;
      end
      schedule(WRITEBACK_ID, '0, 1, writeback_failing, cycle + write_latency - 1);
    end
  endfunction

  function automatic void uncached_access();
    logic [63:0] read_data;
    longint due = cycle + uncached_latency - 1;
    if (bus_req_addr < UNCACHED_BASE || !valid_strobe(bus_req_addr, bus_req_strobe) || !bus_req_last)
      check::fail($sformatf("bus: malformed uncached access addr %h strobe %h last %b", bus_req_addr, bus_req_strobe, bus_req_last));
    if (uncached_busy)
      check::fail("bus: second outstanding uncached access");
    uncached_busy = 1;
    read_data = device.access(bus_req_write, bus_req_addr, bus_req_strobe, bus_req_data);
    if (bus_req_write) begin
      uncached_writes++;
      last_uncached_write = cycle;
    end
    else begin
      uncached_reads++;
      last_uncached_read = cycle;
    end
    if (stretch.exists(bus_req_addr))
      due += stretch[bus_req_addr];
    schedule(UNCACHED_ID, bus_req_write ? '0 : read_data, 1, bus_req_addr[31:8] == device_error[31:8], due,
             trigger_of(bus_req_addr));
  endfunction

  function automatic void retire(beat_t beat);
    if (!beat.last)
      return;
    if (beat.id < 6) begin
      read_busy[beat.id] = 0;
      last_fill_end[read_line[beat.id]] = cycle;
    end
    else if (beat.id == WRITEBACK_ID)
      writeback_busy = 0;
    else
      uncached_busy = 0;
  endfunction

  // oldest due beat among the first pending beat of each id
  function automatic int choose();
    int heads [$];
    bit seen [8];
    foreach (pending[index]) begin
      if (seen[pending[index].id])
        continue;
      seen[pending[index].id] = 1;
      if (pending[index].due <= cycle)
        heads.push_back(index);
    end
    if (heads.size() == 0)
      return -1;
    if (interleave)
      return heads[check::next_random(random_state) % heads.size()];
    return heads[0];
  endfunction

  // the bus interface unit leaves reset through its own two-stage release, as the core does
  logic [1:0] release_stages;
  int cycles_out_of_reset = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_stages <= 2'b00;
    else
      release_stages <= {release_stages[0], 1'b1};
  end

  // the link refuses everything while the core is in reset
  always @(posedge clk) begin
    if (release_stages[1] !== 1'b1) begin
      if (bus_resp_ready === 1'b1)
        check::fail("bus: bus_resp_ready asserted in reset");
      else if (bus_resp_valid)
        refused_in_reset++;
      if (bus_req_valid === 1'b1)
        check::fail("bus: bus_req_valid asserted in reset");
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || release_stages[1] !== 1'b1) begin
      bus_req_ready <= 0;
      bus_resp_valid <= probe_after_reset && !(rst_n && release_stages == 2'b01);
      cycles_out_of_reset = 0;
      bus_resp_id <= 0;
      bus_resp_data <= '0;
      bus_resp_last <= 1;
      bus_resp_error <= 0;
      pending.delete();
      foreach (read_busy[id])
        read_busy[id] = 0;
      writeback_busy = 0;
      writeback_beats = 0;
      uncached_busy = 0;
      request_held = 0;
      presented = -1;
    end else begin
      cycle++;

      if ($isunknown({bus_req_valid, bus_resp_ready}))
        check::fail("bus: unknown bus_req_valid or bus_resp_ready");

      // a request that was refused must be offered again unchanged
      if (request_held && (!bus_req_valid || {bus_req_write, bus_req_id, bus_req_addr, bus_req_data, bus_req_strobe, bus_req_last} != request_fields))
        check::fail("bus: request changed or withdrawn while bus_req_ready was low");
      request_held = bus_req_valid && !bus_req_ready;
      request_fields = {bus_req_write, bus_req_id, bus_req_addr, bus_req_data, bus_req_strobe, bus_req_last};

      // request
      if (bus_req_valid && bus_req_ready) begin
        last_request = cycle;
        if (bus_req_id == 3'(UNCACHED_ID))
          uncached_access();
        else if (bus_req_write && bus_req_id == 3'(WRITEBACK_ID))
          line_write();
        else if (!bus_req_write)
          line_read();
        else
          check::fail($sformatf("bus: write with id %0d", bus_req_id));
      end
      if (bus_req_valid && !bus_req_ready && bus_req_write && bus_req_id == 3'(WRITEBACK_ID))
        writeback_beats_refused++;

      // a registered ready can rise only at the first edge that the logic sees out of reset
      cycles_out_of_reset++;
      if (cycles_out_of_reset == 2 && bus_resp_ready !== 1'b1)
        check::fail("bus: bus_resp_ready is not 1 in the second cycle after reset");

      // response
      if (bus_resp_valid && bus_resp_ready) begin
        if (bus_resp_error && first_error < 0)
          first_error = cycle;
        if (bus_resp_error && bus_resp_last)
          failed_transfers++;
        if (bus_resp_error && pending[presented].id == WRITEBACK_ID)
          writeback_error_taken = cycle;
        if (bus_resp_error && bus_resp_last && pending[presented].id < 6)
          fill_error_taken = cycle;
        if (bus_resp_error && pending[presented].id == UNCACHED_ID)
          uncached_error_taken = cycle;
        retire(pending[presented]);
        pending.delete(presented);
        presented = -1;
      end
      if (presented < 0) begin
        presented = choose();
        if (presented >= 0) begin
          bus_resp_valid <= 1;
          bus_resp_id <= 3'(pending[presented].id);
          bus_resp_data <= pending[presented].data;
          bus_resp_last <= pending[presented].last;
          bus_resp_error <= pending[presented].error;
        end else begin
          bus_resp_valid <= 0;
        end
      end

      bus_req_ready <= check::chance(random_state, ready_percent);
    end
  end

endmodule
