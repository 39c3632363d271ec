// STATUS register of the ring node's core side, cycle by cycle (A1)
`timescale 1ns/1ps
module status_edge_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam int RESET_CYCLES = 4;
  localparam int HANDSHAKE_LIMIT = 20;
  localparam int LEAD = 6;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SLIPS = 8'h08;
  localparam logic [7:0] ADDRESS_KNOWN_VAL = 8'h41;
  localparam logic [7:0] ADDRESS_UNUSED = 8'h20;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0066_321F;

  localparam int EDGE_BIT = 8;
  localparam logic [31:0] STATUS_BITS = 32'h0000_013F;

  // Clock and ports
  logic clk = 0;

  initial forever #(CLK_PERIOD / 2.0) clk = !clk;

  logic reset = 1;
  logic request = 0;
  logic request_write = 0;
  logic [7:0] request_address = 0;
  logic [31:0] request_data = 0;
  logic acknowledge;
  logic response_refused;
  logic [31:0] response_data;
  logic reg_valid;
  logic reg_write;
  logic [7:0] reg_address;
  logic [31:0] reg_write_data;
  logic [3:0] cfg_seg_blocks;
  logic [1:0] cfg_sync_blocks;
  logic [2:0] cfg_weak_conf;
  logic [3:0] cfg_weak_count;
  logic [3:0] cfg_ins_penalty;
  logic [3:0] cfg_del_penalty;
  logic [31:0] events = 0;

  idr_ring_registers dut (
    .clk                    (clk),
    .reset                  (reset),
    .request                (request),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_data           (request_data),
    .acknowledge            (acknowledge),
    .response_refused       (response_refused),
    .response_data          (response_data),
    .reg_valid              (reg_valid),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_write_data         (reg_write_data),
    .bmu_read_data          (32'd0),
    .realign_read_data      (32'd0),
    .cfg_seg_blocks         (cfg_seg_blocks),
    .cfg_sync_blocks        (cfg_sync_blocks),
    .cfg_weak_conf          (cfg_weak_conf),
    .cfg_weak_count         (cfg_weak_count),
    .cfg_ins_penalty        (cfg_ins_penalty),
    .cfg_del_penalty        (cfg_del_penalty),
    .event_out_of_window    (events[0]),
    .event_overrun          (events[1]),
    .event_queue_full       (events[2]),
    .event_no_path          (events[3]),
    .event_lost_saturated   (events[4]),
    .event_length_saturated (events[5]),
    .event_edge             (events[EDGE_BIT]),
    .queue_count            (5'd0)
  );

  // Cycle count and bus monitor
  // Inputs change and outputs are sampled at the falling edge, so a cycle
  // runs from one rising edge to the next and has the number that the count
  // holds at its falling edge.
  longint cycle = 0;
  longint bus_cycle = -1;
  int bus_cycles = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (reg_valid) begin
      bus_cycle = cycle;
      bus_cycles++;
    end
  end

  // Results
  int checks = 0;
  int failures = 0;

  function automatic void check(bit good, string name, string message);
    checks++;
    if (!good) begin
      failures++;
      $display("status_edge: FAIL %s: %s", name, message);
    end
  endfunction

  // Bit groups
  // An EDGE event meets a clear in the clear's bus cycle. Bits 5:0 pass a
  // boundary register before the status register, so their event meets it
  // when it comes one cycle before the bus cycle.
  function automatic string group_of(int bit_index);
    return bit_index == EDGE_BIT ? "edge" : "status";
  endfunction

  function automatic int meeting_offset(int bit_index);
    return bit_index == EDGE_BIT ? 0 : -1;
  endfunction

  // Stimulus helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_events(logic [31:0] mask, output longint event_cycle);
    events = mask;
    event_cycle = cycle;
    @(negedge clk);
    events = 0;
  endtask

  // Four-phase handshake, as the frame engine drives it
  task automatic access(bit write, logic [7:0] address, logic [31:0] data,
                        output logic [31:0] read_data, output bit refused);
    int waited;
    bit answered;
    request_write = write;
    request_address = address;
    request_data = data;
    request = 1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!acknowledge && waited < HANDSHAKE_LIMIT);
    answered = acknowledge;
    read_data = response_data;
    refused = response_refused;
    request = 0;
    waited = 0;
    while (acknowledge && waited < HANDSHAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    answered = answered && !acknowledge;
    check(answered, "handshake", $sformatf("address 0x%02h: the handshake did not end within %0d cycles", address, HANDSHAKE_LIMIT));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit refused;
    access(1, address, data, read_data, refused);
    check(!refused, "served", $sformatf("write to 0x%02h refused", address));
  endtask

  task automatic read_status(output logic [31:0] value, input string when);
    bit refused;
    access(0, ADDRESS_STATUS, 32'd0, value, refused);
    check(!refused, "served", {"STATUS read refused: ", when});
  endtask

  task automatic expect_status(logic [31:0] expected, string name, string when);
    logic [31:0] value;
    read_status(value, when);
    check(value === expected, name, $sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", when, value, expected));
  endtask

  task automatic set_bits(logic [31:0] mask);
    longint event_cycle;
    pulse_events(mask, event_cycle);
    wait_cycles(3);
  endtask

  task automatic clear_all();
    write_register(ADDRESS_STATUS, STATUS_BITS);
    wait_cycles(2);
  endtask

  task automatic core_reset();
    reset = 1;
    wait_cycles(RESET_CYCLES);
    reset = 0;
  endtask

  // Plain cases
  task automatic plain_cases();
    logic [31:0] value;

    expect_status(0, "reset", "after power-up reset");

    for (int bit_index = 0; bit_index <= EDGE_BIT; bit_index++) begin
      if (STATUS_BITS[bit_index]) begin
        set_bits(32'd1 << bit_index);
        read_status(value, $sformatf("after an event on bit %0d", bit_index));
        check(value[bit_index] === 1'b1, "set", $sformatf("bit %0d reads 0 after its event", bit_index));
        check(value === 32'd1 << bit_index, "read_value",
              $sformatf("STATUS reads 0x%08h after an event on bit %0d alone", value, bit_index));
        clear_all();
      end
    end

    set_bits(STATUS_BITS);
    write_register(ADDRESS_STATUS, 32'd0);
    expect_status(STATUS_BITS, "kept", "after a write of 0");
    write_register(ADDRESS_STATUS, ~STATUS_BITS);
    expect_status(STATUS_BITS, "kept", "after a write of 1 to every reserved bit");

    for (int bit_index = 0; bit_index <= EDGE_BIT; bit_index++) begin
      if (STATUS_BITS[bit_index]) begin
        write_register(ADDRESS_STATUS, 32'd1 << bit_index);
        expect_status(STATUS_BITS & ~(32'd1 << bit_index), "cleared", $sformatf("after a write of 1 to bit %0d", bit_index));
        set_bits(STATUS_BITS);
      end
    end

    write_register(ADDRESS_STATUS, STATUS_BITS);
    expect_status(0, "cleared", "after a write of 1 to every bit");
  endtask

  // Event at every cycle of an access
  // Each trial starts from a quiet bus, pulses an event on every STATUS bit
  // for one cycle at an offset from the request, and then reads STATUS. A bit
  // whose clear comes in the access ends at 0 only where the event reached
  // the register before the clear's bus cycle. Every other bit ends at 1.
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
  } access_t;

  access_t accesses[$];

  task automatic event_trial(access_t kind, int offset, bit preset, output int distance);
    logic [31:0] read_data;
    logic [31:0] after;
    bit refused;
    longint event_cycle;
    int start_count;
    bit clears;
    bit expected;
    string when;
    string name;

    clear_all();
    if (preset) begin
      set_bits(STATUS_BITS);
    end
    wait_cycles(2);
    start_count = bus_cycles;

    fork
      begin
        wait_cycles(LEAD);
        access(kind.write, kind.address, kind.data, read_data, refused);
      end
      begin
        wait_cycles(LEAD + offset);
        pulse_events(STATUS_BITS, event_cycle);
      end
    join

    check(bus_cycles == start_count + 1, "bus", $sformatf("%0d bus cycles in one access", bus_cycles - start_count));
    check(!refused, "served", "access refused");
    distance = int'(event_cycle - bus_cycle);
    when = $sformatf("%s 0x%02h data 0x%08h, %s, event in cycle %0d from the bus cycle",
                     kind.write ? "write" : "read", kind.address, kind.data,
                     preset ? "bits set before" : "bits clear before", distance);

    // Read data of the access itself
    // A read returns the register as it stands in its bus cycle, so an
    // event shows only if it reached the register before that cycle.
    if (!kind.write && kind.address == ADDRESS_STATUS) begin
      for (int bit_index = 0; bit_index <= EDGE_BIT; bit_index++) begin
        if (STATUS_BITS[bit_index]) begin
          expected = preset || distance < meeting_offset(bit_index);
          check(read_data[bit_index] === expected, {group_of(bit_index), "_read_timing"},
                $sformatf("bit %0d read as %b, expected %b: %s", bit_index, read_data[bit_index], expected, when));
        end
      end
      check((read_data & ~STATUS_BITS) === 0, "read_value", $sformatf("reserved bits read 0x%08h: %s", read_data, when));
    end

    // Value after the access
    wait_cycles(2);
    read_status(after, when);
    for (int bit_index = 0; bit_index <= EDGE_BIT; bit_index++) begin
      if (STATUS_BITS[bit_index]) begin
        clears = kind.write && kind.address == ADDRESS_STATUS && kind.data[bit_index];
        expected = !clears || distance >= meeting_offset(bit_index);
        if (clears && distance == meeting_offset(bit_index)) begin
          name = "clear_meets_event";
        end else if (clears && distance < meeting_offset(bit_index)) begin
          name = "clear_after_event";
        end else begin
          name = "event_in_access";
        end
        check(after[bit_index] === expected, {group_of(bit_index), "_", name},
              $sformatf("bit %0d is %b afterwards, expected %b: %s", bit_index, after[bit_index], expected, when));
      end
    end
  endtask

  // Offsets from the request cycle, so that the event falls before, in and
  // after the bus cycle and over the whole handshake
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 6;

  task automatic event_cases();
    int covered[int];
    int distance;

    accesses = '{
      '{1, ADDRESS_STATUS, 32'h0000_0100},
      '{1, ADDRESS_STATUS, 32'h0000_003F},
      '{1, ADDRESS_STATUS, 32'h0000_0001},
      '{1, ADDRESS_STATUS, STATUS_BITS},
      '{1, ADDRESS_STATUS, 32'h0000_0000},
      '{1, ADDRESS_STATUS, ~STATUS_BITS},
      '{0, ADDRESS_STATUS, 32'h0000_0000},
      '{0, ADDRESS_ID, 32'h0000_0000},
      '{0, ADDRESS_CONFIG, 32'h0000_0000},
      '{1, ADDRESS_CONFIG, CONFIG_DEFAULT},
      '{1, ADDRESS_SLIPS, 32'hFFFF_FFFF},
      '{0, ADDRESS_KNOWN_VAL, 32'h0000_0000},
      '{1, ADDRESS_UNUSED, 32'hFFFF_FFFF}
    };

    foreach (accesses[index]) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        for (int preset = 0; preset <= 1; preset++) begin
          event_trial(accesses[index], offset, preset, distance);
          covered[distance] = 1;
        end
      end
    end

    // Both meeting cycles and one on each side of them must have been tried
    for (int distance = -2; distance <= 1; distance++) begin
      check(covered.exists(distance), "offsets", $sformatf("no trial with the event in cycle %0d from the bus cycle", distance));
    end
  endtask

  // Core reset
  // A reset while bits are set clears them. An access is performed exactly
  // when its bus cycle ends at an edge outside the reset: it is then served
  // with the bits as they were, and otherwise refused with data 0. The next
  // read reads 0. The reset starts in the request, bus, collect or
  // acknowledge cycle.
  longint reset_cycle;
  int reset_served = 0;
  int reset_refused = 0;

  task automatic reset_during_access(int delay);
    logic [31:0] read_data;
    bit refused;
    bit performed;
    int bus_cycles_before;
    string when;

    set_bits(STATUS_BITS);
    when = $sformatf("STATUS read with the core reset %0d cycles after its request", delay);
    bus_cycles_before = bus_cycles;
    fork
      access(0, ADDRESS_STATUS, 32'd0, read_data, refused);
      begin
        wait_cycles(delay);
        reset_cycle = cycle;
        core_reset();
      end
    join
    performed = bus_cycles > bus_cycles_before && bus_cycle < reset_cycle;
    if (performed)
      reset_served++;
    else
      reset_refused++;
    check(refused === !performed && read_data === (performed ? STATUS_BITS : 32'd0), "reset",
          $sformatf("%s: %s with data 0x%08h, but its bus cycle %s", when, refused ? "refused" : "served", read_data,
                    performed ? "came before the reset" : "met the reset or did not happen"));
    expect_status(0, "reset", $sformatf("next read after the %s", when));
  endtask

  task automatic access_after_reset();
    logic [31:0] read_data;
    bit refused;

    set_bits(STATUS_BITS);
    core_reset();
    access(0, ADDRESS_STATUS, 32'd0, read_data, refused);
    check(read_data === 0, "after_reset",
          $sformatf("STATUS read in the first cycle after the core reset %s with data 0x%08h",
                    refused ? "refused" : "served", read_data));
    expect_status(0, "after_reset", "second read after the core reset");

    set_bits(STATUS_BITS);
    core_reset();
    access(1, ADDRESS_STATUS, 32'd0, read_data, refused);
    expect_status(0, "after_reset", "write of 0 in the first cycle after the core reset");
  endtask

  // Run
  initial begin
    core_reset();
    wait_cycles(2);

    plain_cases();
    event_cases();
    for (int delay = 0; delay <= 4; delay++) begin
      reset_during_access(delay);
    end
    check(reset_served > 0 && reset_refused > 0, "reset",
          $sformatf("the reset's offsets gave %0d performed and %0d refused accesses, not both", reset_served, reset_refused));
    access_after_reset();

    if (failures == 0) begin
      $display("status_edge: PASS, %0d checks", checks);
      $finish;
    end
    $display("status_edge: FAIL, %0d of %0d checks", failures, checks);
    $fatal(1);
  end

  initial begin
    #(CLK_PERIOD * 200000);
    $display("status_edge: FAIL timeout: the run did not end");
    $fatal(1);
  end

endmodule
