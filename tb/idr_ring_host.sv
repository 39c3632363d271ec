// Register ring host: frames out on ring_in, checked frames back from ring_out
module idr_ring_host (
  input  logic ring_clk,
  input  logic ring_out,
  output logic ring_in,
  output logic ring_rst_n
);
  import idr_bench_pkg::*;

  localparam int FRAME_BITS = 46;
  localparam int LATENCY = 48;

  typedef struct {
    int id;
    bit [1:0] hop;
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    bit [1:0] status;
    bit [1:0] return_hop;
    bit [1:0] return_status;
    bit [31:0] return_data;
    bit [31:0] return_mask;
    bit may_refuse;
    longint start_cycle;
  } frame_t;

  frame_t waiting[$];
  frame_t flight[$];
  bit [31:0] result_data[int];
  bit [1:0] result_status[int];
  int next_id = 0;

  // Ring clock count, advanced at every falling edge
  longint cycle = 0;

  // Transmitter
  bit [FRAME_BITS-1:0] transmit_bits;
  int transmit_index = -1;
  longint earliest_start = 0;
  longint last_start = -LATENCY;

  // Receiver
  bit [FRAME_BITS-1:0] receive_bits;
  int receive_index = -1;
  longint receive_start;
  longint ignore_until = 3;
  longint quiet_from = 4;
  longint quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;

  initial begin
    ring_in = 0;
    ring_rst_n = 0;
  end

  function automatic bit [FRAME_BITS-1:0] pack(frame_t frame);
    return {1'b1, frame.hop, frame.write, frame.address, frame.data, frame.status};
  endfunction

  // Returned frame against what was sent
  function automatic void check_frame(frame_t frame, bit [FRAME_BITS-1:0] bits, longint start);
    bit [1:0] hop = bits[44:43];
    bit write = bits[42];
    bit [7:0] address = bits[41:34];
    bit [31:0] data = bits[33:2];
    bit [1:0] status = bits[1:0];
    string name = $sformatf("ring frame %0d (%s 0x%02h, hop %0d)", frame.id, frame.write ? "write" : "read",
                            frame.address, frame.hop);

    if (start != frame.start_cycle + LATENCY)
      bench_error($sformatf("%s came back after %0d ring_clk cycles, not %0d", name, start - frame.start_cycle,
                            LATENCY));
    if (hop != frame.return_hop || write != frame.write || address != frame.address)
      bench_error($sformatf("%s came back with hop %0d, write %0d, address 0x%02h", name, hop, write, address));
    result_status[frame.id] = status;
    result_data[frame.id] = data;

    // A frame that meets the end of a core reset may also come back refused
    if (frame.may_refuse && status == 2'b10) begin
      if (!write && data != 0)
        bench_error($sformatf("%s came back refused with data 0x%08h", name, data));
      return;
    end

    if (status != frame.return_status)
      bench_error($sformatf("%s came back with status %02b, expected %02b", name, status, frame.return_status));
    if ((data & frame.return_mask) != (frame.return_data & frame.return_mask))
      bench_error($sformatf("%s came back with data 0x%08h, expected 0x%08h under mask 0x%08h", name, data,
                            frame.return_data, frame.return_mask));
  endfunction

  always @(negedge ring_clk) begin
    frame_t frame;
    cycle++;

    // Receive
    if (cycle <= ignore_until) begin
      receive_index = -1;
    end
    else if (ring_out !== 1'b0 && receive_index < 0) begin
      if (cycle >= quiet_from && cycle <= quiet_until)
        bench_error($sformatf("ring_out is %b during or after a ring reset, at ring cycle %0d", ring_out, cycle));
      else if (ring_out !== 1'b1)
        bench_error($sformatf("ring_out is %b on an idle ring", ring_out));
      else if (flight.size() == 0)
        bench_error($sformatf("a frame start on ring_out with no frame in flight, at ring cycle %0d", cycle));
      receive_index = 1;
      receive_bits = '0;
      receive_bits[FRAME_BITS - 1] = 1'b1;
      receive_start = cycle;
    end
    else if (receive_index > 0) begin
      receive_bits[FRAME_BITS - 1 - receive_index] = ring_out;
      if (ring_out !== 1'b0 && ring_out !== 1'b1)
        bench_error($sformatf("ring_out is %b inside a frame", ring_out));
      receive_index++;
      if (receive_index == FRAME_BITS) begin
        receive_index = -1;
        if (flight.size() > 0)
          check_frame(flight.pop_front(), receive_bits, receive_start);
      end
    end

    // Transmit
    if (transmit_index < 0 && waiting.size() > 0 && ring_rst_n && cycle >= earliest_start
        && cycle >= last_start + LATENCY) begin
      frame = waiting.pop_front();
      frame.start_cycle = cycle;
      last_start = cycle;
      flight.push_back(frame);
      transmit_bits = pack(frame);
      transmit_index = 0;
    end
    if (transmit_index >= 0) begin
      ring_in = transmit_bits[FRAME_BITS - 1 - transmit_index];
      transmit_index++;
      if (transmit_index == FRAME_BITS)
        transmit_index = -1;
    end
    else begin
      ring_in = 0;
    end
  end

  // Queue a frame; the return is checked when it comes back
  task automatic send(input bit [1:0] hop, input bit write, input bit [7:0] address, input bit [31:0] data,
                      input bit [1:0] status, input bit [1:0] return_hop, input bit [1:0] return_status,
                      input bit [31:0] return_data, input bit [31:0] return_mask, output int id,
                      input bit may_refuse = 0);
    frame_t frame;
    frame.id = next_id++;
    frame.hop = hop;
    frame.write = write;
    frame.address = address;
    frame.data = data;
    frame.status = status;
    frame.return_hop = return_hop;
    frame.return_status = return_status;
    frame.return_data = return_data;
    frame.return_mask = return_mask;
    frame.may_refuse = may_refuse;
    frame.start_cycle = 0;
    waiting.push_back(frame);
    id = frame.id;
  endtask

  task automatic wait_result(input int id, output bit [31:0] data);
    while (!result_data.exists(id))
      @(negedge ring_clk);
    data = result_data[id];
    result_data.delete(id);
  endtask

  task automatic drain();
    while (waiting.size() > 0 || flight.size() > 0 || transmit_index >= 0 || receive_index >= 0)
      @(negedge ring_clk);
  endtask

  // Power-up: the reset is held from time 0
  task automatic power_up(input int cycles);
    ring_rst_n = 0;
    repeat (cycles) @(negedge ring_clk);
    #1;
    ring_rst_n = 1;
    earliest_start = cycle + 2;
    quiet_until = earliest_start + LATENCY - 1;
  endtask

  // Ring reset alone. ring_out must be low from the third edge after the fall
  // and stays low until a new frame comes back, because the frames in flight
  // are lost. The next queued frame starts in the first cycle after the
  // synchronized reset ends, so its start bit is taken by the third edge after
  // the rise.
  task automatic reset_pulse(input int cycles);
    longint fall;
    @(negedge ring_clk);
    #1;
    ring_rst_n = 0;
    fall = cycle;
    transmit_index = -1;
    ring_in = 0;
    receive_index = -1;
    flight.delete();
    ignore_until = fall + 2;
    quiet_from = fall + 3;
    quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat (cycles) @(negedge ring_clk);
    #1;
    ring_rst_n = 1;
    earliest_start = cycle + 2;
    last_start = -LATENCY;
    quiet_until = earliest_start + LATENCY - 1;
  endtask

endmodule
