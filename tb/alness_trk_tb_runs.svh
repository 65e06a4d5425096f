// Scenarios of the top-level testbench, included by alness_trk_tb

  // The bench's own signal: one noiseless C/A code (PRN 10) at eight times its rate, half a chip
  // a sample, on the carrier at a quarter of the sample rate, with data bits that alternate every
  // 20 code periods and change at code periods of 14 modulo 20. A channel started exactly on it
  // gives its first record within two blocks, so the runs that test the protocol rather than
  // the loops use it. A code update puts a channel back to the nominal code rate, after which
  // its correlations carry no signal.
  localparam longint unsigned FAST_CODE_WORD = 64'd1 << 31;
  localparam int SIGNAL_PRN_INDEX = 9;

  function automatic start_t synthetic_start(input int channel, input longint block, input int spacing,
                                             input int interval, input bit wipe, input int nav_base,
                                             input int nav_valid, input int carrier_offset = 0);
    start_t start;
    longint first;
    longint unsigned very_early;
    int octant;
    first = u_samples.file_index(block, 0);
    very_early = (u_samples.synthetic_position(first) + 2 * longint'(spacing) * FAST_CODE_WORD) % CODE_WRAP;
    octant = (u_samples.synthetic_octant + 2 * int'(first % 4)) % 8;
    start = '0;
    start.channel = 32'(channel);
    start.block = 32'(block);
    start.carr_freq = 32'h4000_0000 + 32'(carrier_offset);
    start.code_freq = 32'(FAST_CODE_WORD);
    start.carr_phase = {3'(octant), 29'h1000_0000};
    start.code_chip = 32'(very_early >> 32);
    start.code_frac = very_early[31:0];
    start.config_word = {17'd0, wipe, 5'(interval), 4'(spacing), 5'(SIGNAL_PRN_INDEX)};
    start.nav = {7'd0, 9'(nav_valid), 16'(nav_base)};
    return start;
  endfunction

  function automatic int newest_assignment(input int channel);
    for (int a = assignments.size() - 1; a >= 0; a--)
      if (int'(assignments[a].channel) == channel) return a;
    return -1;
  endfunction

  task automatic use_fast_signal();
    u_samples.synthesize(SIGNAL_PRN_INDEX, FAST_CODE_WORD, 64'd500 << 32, 0, 6);
  endtask

  function automatic start_t fast_start(input int channel, input longint block);
    return synthetic_start(channel, block, 4, 1, 1'b0, 0, 0);
  endfunction

  // Foreign ring traffic
  bit   foreign_on = 1'b0;
  int   foreign_gap_min = 0;
  int   foreign_gap_max = 3;
  event foreign_started;

  task automatic foreign_traffic(input bit on);
    foreign_on = on;
    if (on) -> foreign_started;
  endtask

  initial begin
    forever begin
      if (!foreign_on) @(foreign_started);
      @(posedge clk_ring);
      if (foreign_on && u_ring.backlog() < 2) begin
        logic [3:0] node;
        logic [2:0] op;
        node = 4'($urandom_range(15));
        if (node == NODE_ID) node = NODE_ID + 4'd1;
        case ($urandom_range(5))
          0: op = OP_READ;
          1: op = OP_WRITE;
          2: begin node = NODE_ID; op = OP_READ_RESP; end
          3: begin node = NODE_ID; op = OP_WRITE_RESP; end
          4: begin node = NODE_ID; op = OP_NAK; end
          default: begin node = NODE_ID; op = 3'(5 + $urandom_range(2)); end
        endcase
        u_ring.send_foreign(node, op, $urandom());
        u_ring.push_idle($urandom_range(foreign_gap_max, foreign_gap_min));
      end
    end
  end

  // Register traffic: ID reads from three masters
  bit ring_traffic_on = 1'b0;

  task automatic id_reader();
    logic [31:0] data;
    forever begin
      while (!ring_traffic_on) #1000;
      u_ring.read(REG_ID, data);
      if (data != ID_VALUE) fail($sformatf("ID read %h in traffic", data));
      #1500;
    end
  endtask

  initial begin
    fork
      id_reader();
      id_reader();
      id_reader();
    join_none
  end

  // Requests in flight and foreign packets passing, switched on around each reset
  task automatic traffic(input bit on);
    ring_traffic_on = on;
    foreign_traffic(on);
    if (on) #30000;
  endtask

  task automatic check_id();
    logic [31:0] data;
    u_ring.read(REG_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID reads %h", data));
  endtask

  // Records of a channel and generation
  function automatic int records_of(input int channel, input logic [3:0] gen);
    int count;
    count = 0;
    foreach (received[r])
      if (int'(received[r].channel) == channel && received[r].gen == gen) count++;
    return count;
  endfunction

  // Wait for the newest assignment of a channel to give `count` records
  task automatic wait_records(input int channel, input int count, input real limit_ns);
    realtime deadline;
    int a;
    a = -1;
    foreach (assignments[i]) if (int'(assignments[i].channel) == channel) a = i;
    deadline = $realtime + limit_ns;
    while (a >= 0 && assignment_records[a] < count && $realtime < deadline) #2000;
    if (a < 0 || assignment_records[a] < count)
      fail($sformatf("channel %0d generation %0d gave %0d of %0d records within %0.0f ns", channel,
                     channel_gen[channel], a < 0 ? 0 : assignment_records[a], count, limit_ns));
  endtask

  task automatic wait_active(input int channel, input bit state, input real limit_ns);
    realtime deadline;
    logic [47:0] active;
    deadline = $realtime + limit_ns;
    do begin
      read_active(active);
      if (active[channel] == state) return;
      #20000;
    end while ($realtime < deadline);
    fail($sformatf("ACTIVE bit %0d not %0d within %0.0f ns", channel, state, limit_ns));
  endtask

  task automatic print_figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // Sustained load on every channel, then an idle window with samples still arriving
  localparam int LOAD_BLOCKS = 17;

  // With run set and no channel active or pending, a completed block gets no passes. The idle
  // window is one such block, and every channel whose prefetch would fall late enough in it is
  // probed: a start naming the block, handed over after the block completed, is late, while a
  // block with passes would apply it at the channel's prefetch and make the channel active.
  // Channel 12 l + p is prefetched in pass p - 1, which begins no earlier than p - 1 passes of
  // 2,046 cycles after the block completed, so passes 2 to 11 can be probed in time. Passes 0
  // and 1 come too soon for a hand-over, but a block whose passes have begun runs all twelve.
  localparam realtime PASS_MIN_NS = 2046.0 * 8.333;
  localparam int REST_FIRST_PASS = 2;

  // Staged before the window opens, since the staging registers are shared by all probes
  task automatic stage_rest_probe(input longint block, output start_t probe);
    probe = moved(start_of(0), block);
    stage_command(probe);
  endtask

  task automatic check_rest(input longint block, input start_t probe);
    logic [31:0] data;
    logic [15:0] result;
    logic [47:0] active;
    realtime completed;
    realtime handed_over;
    int probed;
    int applied;

    wait_block(block);
    completed = u_samples.block_time[block];
    do u_ring.read(REG_BLOCK, data);
    while (data != 32'(block + 1) && $realtime < completed + PASS_MIN_NS);
    if (data != 32'(block + 1))
      fail($sformatf("BLOCK reads %0d after block %0d completed at the pins", data, block));

    // Pass by pass, each lane's channel
    probed = 0;
    applied = 0;
    for (int p = REST_FIRST_PASS; p < 12; p++)
      for (int l = 0; l < LANES; l++) begin
        int channel;
        channel = 12 * l + p;
        trigger(CMD_START, channel);
        handed_over = $realtime;
        add_assignment(channel, 1'b1, block, probe);
        drop_newest_reference(channel);
        if (handed_over > completed + real'(p - 1) * PASS_MIN_NS)
          fail($sformatf("the start of channel %0d naming block %0d was handed over %0.0f ns after the block completed, too late to tell whether it had passes",
                         channel, block, handed_over - completed));
        wait_commands(commands_issued, 1.0e5, result);
        if (result[7:0] == {RES_APPLIED, 6'(channel)}) applied++;
        else if (result[7:0] != {RES_LATE, 6'(channel)})
          fail($sformatf("CMD_RESULT %h after a start of channel %0d naming block %0d, which completed at rest", result, channel, block));
        probed++;
      end
    $display("starts naming block %0d at rest: %0d channels, the last handed over %0.0f ns after it completed, %0d late at once",
             block, probed, handed_over - completed, probed - applied);

    // A start that was written pending is dropped at its prefetch in the next block, which
    // runs because of it
    wait_block(block + 1);
    if (applied > 0) begin
      commands_issued += applied;
      wait_commands(commands_issued, 4.5e5, result);
    end
    read_active(active);
    if (active != '0)
      fail($sformatf("ACTIVE reads %h after starts naming block %0d, which completed with run set and no channel active, so the engine ran passes at rest",
                     active, block));
  endtask

  task automatic run_workload();
    logic [47:0] active;
    logic [15:0] result;
    logic [31:0] pass_max;
    logic [31:0] swap_max;
    logic [31:0] wait_max;
    longint first_block;
    longint load_end;
    longint idle_block;
    start_t probe;
    int idle_records;
    int checked;

    load_case("workload");
    bring_up();
    next_start_block(first_block, 1);
    foreach (starts[i]) start_channel(moved(starts[i], first_block));
    wait_commands(starts.size(), 1.0e5, result);
    if (result[7:6] != RES_APPLIED) fail($sformatf("last start gave result %0d", result[7:6]));
    wait_block(first_block + 1);
    read_active(active);
    if (active != {CHANNELS{1'b1}}) fail($sformatf("ACTIVE reads %h with every channel started", active));

    // full load, then run cleared so that the stops apply at once
    load_end = first_block + LOAD_BLOCKS;
    wait_block(load_end);
    u_ring.write(REG_CONTROL, 32'h2);
    freeze_references(u_samples.last_block, u_samples.last_block + 1);
    wait_block(load_end + 1);
    for (int c = 0; c < CHANNELS; c++) stop_channel(c);
    wait_commands(starts.size() + CHANNELS, 1.0e5, result);
    read_active(active);
    if (active != '0) fail($sformatf("ACTIVE reads %h with every channel stopped", active));
    u_ring.write(REG_CONTROL, 32'h3);

    // idle window with run set and no channel active, in which the engine rests
    idle_block = load_end + 2;
    stage_rest_probe(idle_block, probe);
    wait_block(idle_block);
    idle_records = received.size();
    check_rest(idle_block, probe);
    if (received.size() != idle_records)
      fail($sformatf("%0d records in the idle window", received.size() - idle_records));

    u_ring.read(REG_PASS_MAX, pass_max);
    u_ring.read(REG_SWAP_MAX, swap_max);
    u_ring.read(REG_WAIT_MAX, wait_max);
    print_figure("pass_cycles", longint'(pass_max[15:0]));
    print_figure("swap_cycles", longint'(swap_max[15:0]));
    print_figure("block_wait_cycles", longint'(wait_max[15:0]));
    print_figure("load_start_ns", longint'(u_samples.block_time[first_block]));
    print_figure("load_end_ns", longint'(u_samples.block_time[load_end]));
    print_figure("idle_start_ns", longint'(u_samples.block_time[idle_block]));
    print_figure("idle_end_ns", longint'(u_samples.block_time[idle_block + 1]));
    if (pass_max[15:0] > 16'd2086 || pass_max[15:0] < 16'(PAIRS_PER_PASS))
      fail($sformatf("longest pass %0d cycles, the specification allows 2,046 to 2,086", pass_max[15:0]));
    if (swap_max[15:0] > 16'd40 || swap_max[15:0] == 16'd0)
      fail($sformatf("longest swap %0d cycles, the specification allows 1 to 40", swap_max[15:0]));
    if (wait_max[15:0] == 16'd0) fail("WAIT_MAX reads 0 after a loaded run");

    // every channel reports up to the end of the load
    for (int c = 0; c < CHANNELS; c++) begin
      longint last;
      last = -1;
      foreach (received[r])
        if (int'(received[r].channel) == c) last = longint'(received[r].block);
      if (last < load_end - 4)
        fail($sformatf("channel %0d last reported at block %0d, the load ran to block %0d", c, last, load_end));
    end

    check_checkpoints(load_end - 1, checked);
    $display("checkpoints checked: %0d", checked);
    if (checked == 0) fail("no checkpoint falls inside the loaded window");
    common_checks(1'b0);
  endtask

  // Requests that reached the node while the core was in reset must have been refused
  task automatic check_core_reset_naks(input int log_from);
    for (int i = log_from; i < u_ring.log_entries.size(); i++)
      if (u_ring.log_entries[i].core_refuses && u_ring.log_entries[i].outcome != NAKED)
        fail($sformatf("request to %h of ring cycle %0d, inside the core reset, ended with outcome %0d",
                       u_ring.log_entries[i].addr, u_ring.log_entries[i].sent_cycle, u_ring.log_entries[i].outcome));
  endtask

  // An access in the first ring cycle after a reset ends: refused or answered, never wrong.
  // After a ring reset the domain leaves reset on the second clk_ring edge after the pin rises
  // (the pin rises mid-cycle here), so a request that the node samples on that edge is ignored,
  // and one sampled on the next edge is taken.
  task automatic first_cycle_read(input bit ring_reset);
    int tag;
    outcome_t outcome;
    logic [31:0] data;
    bit ignored;
    ignored = ring_reset && !(ring_in_valid && ring_in_first);
    u_ring.send_next(OP_READ, REG_ID, tag);
    u_ring.finish_request(tag, outcome, data);
    if (outcome == ANSWERED && data != ID_VALUE) fail($sformatf("first read after reset returned %h", data));
    if (ignored && outcome != LOST)
      fail($sformatf("a request sampled on the clk_ring edge that ends the ring reset came back with outcome %0d", outcome));
    if (!ignored && outcome == LOST) fail("first read after reset lost");
    $display("first ring read after reset: outcome %0d", outcome);
  endtask

  // A reset of the core domain alone, with every register back at its reset value after it
  task automatic core_reset_episode(input real width_ns);
    int log_from;
    int naks_before;
    logic [47:0] active;

    log_from = u_ring.log_entries.size();
    naks_before = u_ring.naks_seen;
    @(posedge clk_ring);
    #3.7;
    rst_core_n = 1'b0;
    delay_ps(longint'(width_ns * 1000.0 + 0.5));
    rst_core_n = 1'b1;
    reset_record_state();
    numbering_known = 1'b0;
    commands_issued = 0;
    first_cycle_read(1'b0);

    expect_register(REG_CONTROL, 32'h3, 32'h0, "CONTROL after a core reset");
    expect_register(REG_DROPS, 32'hFFFF, 32'h0, "DROPS after a core reset");
    expect_register(REG_SEQ, 32'hFFF, 32'h0, "SEQ after a core reset");
    expect_register(REG_CMD_RESULT, 32'hFFFF, 32'h0, "CMD_RESULT after a core reset");
    expect_register(REG_BSYNC, 32'hFFFF, 32'(BSYNC_RESET), "BSYNC after a core reset");
    expect_register(REG_LOOP_GAINS, 32'hFFFF, 32'(LOOP_GAINS_RESET), "LOOP_GAINS after a core reset");
    expect_register(REG_CMD_BLOCK, 32'hFFFF_FFFF, 32'h0, "CMD_BLOCK after a core reset");
    expect_register(REG_BLOCK, 32'hFFFF_FFF0, 32'h0, "BLOCK after a core reset");
    read_active(active);
    if (active != '0) fail($sformatf("ACTIVE reads %h after a core reset", active));
    check_core_reset_naks(log_from);
    $display("core reset of %0.1f ns: %0d naks", width_ns, u_ring.naks_seen - naks_before);
  endtask

  task automatic run_reset_core();
    longint block;

    use_fast_signal();
    bring_up();
    next_start_block(block, 1);
    start_channel(fast_start(0, block));

    // a long reset with passes running, requests in flight and foreign packets passing
    u_stream.ready_percent = 70;
    wait_block(block + 3);
    traffic(1'b1);
    core_reset_episode(15000.0);
    traffic(1'b0);

    // tracking resumes after a fresh start, with generation 1 again
    u_ring.write(REG_CONTROL, 32'h3);
    next_start_block(block);
    start_channel(fast_start(0, block));
    wait_records(0, 1, 8.0e6);

    // a pulse shorter than a ring or sample period, just after the first beat of a record
    traffic(1'b1);
    while (!u_stream.have_first) @(posedge clk_core);
    #20.0;
    core_reset_episode(21.3);
    traffic(1'b0);
    #20000;
    common_checks(1'b0);
  endtask

  // Carrier words of a channel's newest assignment within `hz` of where it started
  task automatic check_carrier_near(input int channel, input logic [31:0] word, input real hz);
    foreach (received[r]) begin
      int error_words;
      if (int'(received[r].channel) != channel || received[r].gen != channel_gen[channel]) continue;
      error_words = int'(received[r].carr - word);
      if (error_words > int'(hz * WORDS_PER_HZ) || -error_words > int'(hz * WORDS_PER_HZ))
        fail($sformatf("channel %0d generation %0d carrier %h at block %0d is %0.1f Hz from %h",
                       channel, received[r].gen, received[r].carr, received[r].block,
                       real'(error_words) / WORDS_PER_HZ, word));
    end
  endtask

  // A pending start whose block went by is dropped and reported late, as one more completion
  task automatic expect_late_report(input int channel, input real limit_ns = 3.0e5);
    logic [15:0] result;
    commands_issued++;
    wait_commands(commands_issued, limit_ns, result);
    if (result[7:0] != {RES_LATE, 6'(channel)})
      fail($sformatf("CMD_RESULT %h, expected channel %0d's pending start reported late", result, channel));
    if (8'(result[15:8]) != 8'(commands_issued)) commands_issued = int'(result[15:8]);
  endtask

  // Channels started alike in one pass of different lanes work the same samples in the same
  // cycles, so they report the same records, across a sample reset too. The reset leaves such
  // channels loaded inactive for the rest of the dropped block, and a lane that touched their
  // history then would restore other running sums for them in the next block.
  localparam int AGREE_PASS = 11;

  typedef record_t record_list_t[$];

  function automatic record_list_t records_before(input int channel, input longint until_block);
    record_list_t list;
    foreach (received[r])
      if (int'(received[r].channel) == channel && longint'(received[r].block) < until_block) list.push_back(received[r]);
    return list;
  endfunction

  task automatic check_lanes_agree(input longint after_block, input longint until_block);
    record_list_t first;
    record_list_t other;
    int later;
    bit differ;
    first = records_before(AGREE_PASS, until_block);
    later = 0;
    foreach (first[k]) if (longint'(first[k].block) > after_block) later++;
    if (later == 0)
      fail($sformatf("channel %0d reported nothing after block %0d, where the lanes were to be compared", AGREE_PASS, after_block));
    for (int l = 1; l < LANES; l++) begin
      other = records_before(12 * l + AGREE_PASS, until_block);
      differ = other.size() != first.size();
      if (differ)
        fail($sformatf("channel %0d gave %0d records before block %0d, channel %0d started alike %0d",
                       12 * l + AGREE_PASS, other.size(), until_block, AGREE_PASS, first.size()));
      for (int k = 0; k < first.size() && !differ; k++) begin
        differ = first[k].gen != other[k].gen || first[k].mode != other[k].mode || first[k].flags != other[k].flags ||
                 first[k].cn0 != other[k].cn0 || first[k].block != other[k].block || first[k].sample != other[k].sample ||
                 first[k].frac != other[k].frac || first[k].carr != other[k].carr;
        if (differ)
          fail($sformatf("channel %0d record at block %0d sample %0d frac %h carrier %h, channel %0d started alike at block %0d sample %0d frac %h carrier %h",
                         other[k].channel, other[k].block, other[k].sample, other[k].frac, other[k].carr,
                         first[k].channel, first[k].block, first[k].sample, first[k].frac, first[k].carr));
      end
    end
    $display("pass %0d: the lanes' records compared, %0d each, %0d of them after block %0d", AGREE_PASS,
             first.size(), later, after_block);
  endtask

  // A reset of the sample domain alone
  task automatic run_reset_smp();
    start_t pending;
    start_t again;
    longint block;
    longint named;
    longint dropped;
    logic [31:0] block_before;
    logic [31:0] block_after;
    logic [47:0] active;

    use_fast_signal();
    bring_up();
    next_start_block(block, 1);
    start_channel(fast_start(0, block));
    for (int l = 0; l < LANES; l++) start_channel(fast_start(12 * l + AGREE_PASS, block));

    // channel 5's start names the block that the reset drops before pass 4 prefetches it
    named = block + 2;
    dropped = named;
    pending = fast_start(5, named);
    start_channel(pending);
    wait_block(named);
    traffic(1'b1);
    u_ring.read(REG_BLOCK, block_before);
    @(posedge clk_smp);
    #11.3;
    rst_smp_n = 1'b0;
    #4.1;
    rst_smp_n = 1'b1;
    break_epochs();
    #30000;
    traffic(1'b0);

    // block numbers go on, channel 0 stays active, and channel 5 never starts
    wait_block(named + 3);
    u_ring.read(REG_BLOCK, block_after);
    if (block_after <= block_before || block_after > block_before + 32'd3)
      fail($sformatf("BLOCK went from %0d to %0d across a sample reset and three blocks", block_before, block_after));
    read_active(active);
    if (!active[0]) fail("channel 0 inactive after a sample reset");
    if (active[5])
      fail($sformatf("channel 5 became active although block %0d, which its start named, was dropped by the reset", named));
    expect_late_report(5);
    drop_newest_reference(5);

    // started again on the samples after the reset, channel 0 tracks the signal
    next_start_block(block);
    again = fast_start(0, block);
    start_channel(again);
    wait_records(0, 1, 8.0e6);
    check_carrier_near(0, again.carr_freq, 30.0);

    // a long reset with records flowing
    traffic(1'b1);
    u_ring.read(REG_BLOCK, block_before);
    @(posedge clk_smp);
    #17.9;
    rst_smp_n = 1'b0;
    #12000.0;
    rst_smp_n = 1'b1;
    break_epochs();
    #30000;
    traffic(1'b0);
    wait_block(u_samples.last_block + 2);
    u_ring.read(REG_BLOCK, block_after);
    if (block_after <= block_before) fail($sformatf("BLOCK went from %0d to %0d across a long sample reset", block_before, block_after));
    read_active(active);
    if (!active[0]) fail("channel 0 inactive after a long sample reset");

    // a start whose block passes while run is clear never applies
    u_ring.write(REG_CONTROL, 32'h2);
    next_start_block(named);
    pending = fast_start(20, named);
    start_channel(pending);
    wait_block(named + 1);
    u_ring.write(REG_CONTROL, 32'h3);
    wait_block(u_samples.last_block + 1);
    #50000;
    expect_late_report(20);
    drop_newest_reference(20);
    read_active(active);
    if (active[20]) fail($sformatf("channel 20 became active although block %0d, which its start named, passed with run clear", named));
    if (records_of(5, channel_gen[5]) != 0 || records_of(20, channel_gen[20]) != 0)
      fail("records from a start whose block never ran");
    #20000;
    check_lanes_agree(dropped, u_samples.last_block - 1);
    common_checks(1'b0);
  endtask

  // A reset of the ring domain alone
  task automatic ring_reset_episode(input real width_ns, input int channel);
    int gaps_before;
    int count;

    gaps_before = seq_gaps;
    count = records_of(channel, channel_gen[channel]);
    @(posedge clk_ring);
    #7.9;
    rst_ring_n = 1'b0;
    #1.0;
    if (ring_out_valid || ring_out_first || ring_out_data != '0) fail("ring outputs not 0 at once in reset");
    delay_ps(longint'(width_ns * 1000.0 + 0.5) - 1000);
    rst_ring_n = 1'b1;
    first_cycle_read(1'b1);

    // registers kept, and the core tracks on without a gap
    expect_register(REG_CONTROL, 32'h3, 32'h3, "CONTROL after a ring reset");
    expect_register(REG_BSYNC, 32'hFFFF, bsync_value, "BSYNC after a ring reset");
    traffic(1'b0);
    wait_records(channel, count + 1, 8.0e6);
    if (records_of(channel, channel_gen[channel]) == 0) fail("no record after a ring reset");
    if (seq_gaps != gaps_before) fail("records dropped across a ring reset");
  endtask

  task automatic run_reset_ring();
    longint block;

    use_fast_signal();
    bring_up();
    next_start_block(block, 1);
    start_channel(fast_start(0, block));
    wait_block(block + 2);
    traffic(1'b1);
    ring_reset_episode(4.3, 0);
    traffic(1'b1);
    ring_reset_episode(12000.0, 0);
    traffic(1'b0);
    #20000;
    common_checks(1'b0);
  endtask

  function automatic bit reported_after(input int channel, input longint block);
    foreach (received[r])
      if (int'(received[r].channel) == channel && longint'(received[r].block) >= block) return 1'b1;
    return 1'b0;
  endfunction

  // The stream held off across several loop updates of twelve channels
  localparam int STALL_CHANNELS = 12;

  task automatic run_meas_stall();
    longint block;
    int received_before;
    longint resume_block;
    start_t start;

    use_fast_signal();
    bring_up();
    next_start_block(block, 1);
    for (int c = 0; c < STALL_CHANNELS; c++) begin
      start = synthetic_start(c, block, 1 + c % 8, 1, 1'b0, 0, 0);
      start_channel(start);
    end
    wait_records(STALL_CHANNELS / 2, 1, 8.0e6);

    // stall with the first beat of a record taken
    u_stream.ready_percent = 50;
    while (!u_stream.have_first) @(posedge clk_core);
    u_stream.stall = 1'b1;
    #0.6e6;
    u_stream.stall = 1'b0;
    u_stream.ready_percent = 100;
    received_before = received.size();
    resume_block = u_samples.last_block + 2;
    for (int c = 0; c < STALL_CHANNELS; c++) begin
      while ($realtime < 2.0e7 && !reported_after(c, resume_block)) #2000;
      if (!reported_after(c, resume_block)) fail($sformatf("channel %0d gave no record after the stall", c));
    end

    if (seq_gaps == 0) fail("a 0.6 ms stall dropped no record");
    $display("stall: %0d records dropped, %0d received after it", seq_gaps, received.size() - received_before);
    common_checks(1'b1);
  endtask

  // One active channel, whose updates read its lane's history while every other lane is idle
  task automatic run_one_channel();
    longint block;

    use_fast_signal();
    bring_up();
    next_start_block(block, 1);
    start_channel(fast_start(0, block));
    wait_records(0, 1, 8.0e6);
    common_checks(1'b0);
  endtask

  // Ring forwarding, insertion, naks, and write responses ahead of dependent writes
  task automatic run_ring();
    logic [31:0] data;
    logic [15:0] result;
    longint block;
    start_t held;
    int tags[$];
    int naks_before;
    logic [31:0] last_taken;

    use_fast_signal();
    bring_up();
    next_start_block(block, 1);
    start_channel(fast_start(0, block));

    // one idle cycle between foreign packets, with a write and a dependent read each time
    foreign_gap_min = 1;
    foreign_gap_max = 1;
    foreign_traffic(1'b1);
    for (int i = 0; i < 30; i++) begin
      u_ring.write(REG_CMD_CARR_FREQ, 32'(i) * 32'h0101_0101);
      u_ring.read(REG_CMD_CARR_FREQ, data);
      if (data != 32'(i) * 32'h0101_0101) fail($sformatf("CMD_CARR_FREQ reads %h after writing %h", data, 32'(i) * 32'h0101_0101));
    end

    // no gap at all, so answers wait for a slot, then random gaps
    foreign_gap_min = 0;
    foreign_gap_max = 0;
    fork
      check_id();
      check_id();
      check_id();
      check_id();
      begin
        #10000;
        foreign_gap_max = 3;
      end
    join
    repeat (30) check_id();
    foreign_traffic(1'b0);

    // eight writes around back-to-back foreign packets: answers in order, the last write stays
    for (int i = 0; i < 8; i++) begin
      int tag;
      if (i == 4)
        repeat (10) u_ring.send_foreign(4'd9, OP_WRITE, $urandom());
      u_ring.send_burst_request(OP_WRITE, REG_BSYNC, 32'(16'h0200 + i), tag);
      tags.push_back(tag);
    end
    repeat (4) u_ring.send_foreign(NODE_ID, OP_NAK, $urandom());
    last_taken = 32'hFFFF_FFFF;
    foreach (tags[i]) begin
      outcome_t outcome;
      logic [31:0] rdata;
      u_ring.finish_request(tags[i], outcome, rdata);
      if (outcome == ANSWERED) last_taken = 32'(16'h0200 + i);
    end
    u_ring.read(REG_BSYNC, data);
    if (last_taken != 32'hFFFF_FFFF && data[15:0] != last_taken[15:0])
      fail($sformatf("BSYNC reads %h, the last write taken was %h", data[15:0], last_taken[15:0]));
    u_ring.write(REG_BSYNC, bsync_value);

    // a stop that waits for its channel's prefetch holds the command register
    wait_active(0, 1'b1, 1.0e6);
    trigger(CMD_STOP, 0);
    add_assignment(0, 1'b0, u_samples.last_block + 2, '0);
    next_start_block(block);
    held = fast_start(29, block);
    stage_command(held);

    // meanwhile the next trigger is refused and changes nothing, and other registers answer
    naks_before = u_ring.naks_seen;
    fork
      trigger(CMD_START, 29);
      begin
        #2000;
        wait_commands(1, 1.0e4, result);
        u_ring.write(REG_LOOP_GAINS, 32'(LOOP_GAINS_RESET));
        expect_register(REG_CONTROL, 32'h3, 32'h3, "CONTROL while a command waits");
      end
    join
    add_assignment(29, 1'b1, longint'(held.block), held);
    if (u_ring.naks_seen == naks_before) fail("a trigger was taken while a stop waited for its prefetch");
    wait_commands(3, 1.0e5, result);
    if (result[7:0] != {RES_APPLIED, 6'd29}) fail($sformatf("CMD_RESULT %h after the held start", result));

    // the held start ran with the values staged before its trigger
    wait_records(29, 1, 8.0e6);
    common_checks(1'b0);
    if (u_ring.foreign_seen < 100) fail($sformatf("only %0d foreign packets forwarded", u_ring.foreign_seen));
    $display("ring: longest forwarding %0d cycles, %0d naks", u_ring.foreign_latency_max, u_ring.naks_seen);
  endtask

  // Reassigning a channel while it is resident, and while a loop update for it is pending, on
  // the bench's own signal. Each new assignment has another PRN or carrier word than the one it
  // replaces, so that a late write of the old one shows in its records.
  localparam int REASSIGN_OFFSET = 40000;
  localparam logic [4:0] OTHER_PRN_INDEX = 5'd4;

  task automatic run_reassign();
    start_t next;
    longint block;
    longint epoch;
    logic [15:0] result;

    use_fast_signal();
    bring_up();

    // the slowest frequency loop keeps every record on its assignment's carrier word
    gains_value = 16'h553F;
    u_ring.write(REG_LOOP_GAINS, 32'(gains_value));

    next_start_block(block, 1);
    next = synthetic_start(0, block, 4, 1, 1'b0, 0, 0, REASSIGN_OFFSET);
    next.config_word[4:0] = OTHER_PRN_INDEX;
    start_channel(next);
    start_channel(synthetic_start(12, block, 4, 1, 1'b0, 0, 0));
    wait_records(12, 1, 2.0e6);

    // channel 12 moves off the carrier from the block after one of its prompt epochs, so that
    // the loop update of that epoch is still pending when the start applies
    next = assignments[assignments.size() - 1].start;
    next_start_block(block);
    for (int k = 0; k < 40; k++) begin
      epoch = longint'(next.block) * SAMPLES_PER_BLOCK + epoch_offset(next, k);
      if (epoch / SAMPLES_PER_BLOCK + 1 >= block) break;
    end
    start_channel(synthetic_start(12, epoch / SAMPLES_PER_BLOCK + 1, 6, 1, 1'b0, 0, 0, REASSIGN_OFFSET));

    // channel 0 moves onto the signal, its command arriving while channel 12's start waits,
    // which is when both channels sit in their lanes for the same prefetch
    start_channel(synthetic_start(0, epoch / SAMPLES_PER_BLOCK + 2, 2, 1, 1'b0, 0, 0));
    wait_commands(4, 2.0e6, result);
    if (result[7:0] != {RES_APPLIED, 6'd0}) fail($sformatf("CMD_RESULT %h after the reassignments", result));

    // the new assignments keep their own carrier words
    wait_records(0, 1, 2.0e6);
    wait_records(12, 1, 2.0e6);
    check_carrier_near(0, 32'h4000_0000, 30.0);
    check_carrier_near(12, 32'h4000_0000 + REASSIGN_OFFSET, 30.0);
    common_checks(1'b0);
  endtask

  // Pull-in from Doppler errors, starts naming a block, late and invalid starts
  localparam longint TRACK_BLOCKS = 29;

  task automatic run_track();
    logic [15:0] result;
    logic [31:0] data;
    longint block;
    start_t refused;
    int checked;

    load_case("track");
    bring_up();
    next_start_block(block, 1);
    foreach (starts[i]) start_channel(moved(starts[i], block));
    wait_commands(starts.size(), 1.0e5, result);

    // a start two blocks back is late, one 1,100 blocks ahead or on the first channel past the
    // last lane is invalid
    u_ring.read(REG_BLOCK, data);
    refused = moved(start_of(0), longint'(data) - 2);
    refused.channel = 28;
    stage_command(refused);
    trigger(CMD_START, 28);
    wait_commands(starts.size() + 1, 1.0e5, result);
    if (result[7:0] != {RES_LATE, 6'd28})
      fail($sformatf("late start gave CMD_RESULT %h, expected result %0d on channel 28", result, RES_LATE));
    drop_newest_reference(28);
    refused = moved(start_of(0), longint'(data) + 1100);
    refused.channel = 29;
    stage_command(refused);
    trigger(CMD_START, 29);
    wait_commands(starts.size() + 2, 1.0e5, result);
    if (result[7:0] != {RES_INVALID, 6'd29})
      fail($sformatf("distant start gave CMD_RESULT %h, expected result %0d on channel 29", result, RES_INVALID));
    drop_newest_reference(29);
    trigger(CMD_START, CHANNELS);
    wait_commands(starts.size() + 3, 1.0e5, result);
    if (result[7:0] != {RES_INVALID, 6'(CHANNELS)})
      fail($sformatf("start on channel %0d gave CMD_RESULT %h, expected result %0d", CHANNELS, result, RES_INVALID));

    wait_block(block + TRACK_BLOCKS);
    check_checkpoints(block + TRACK_BLOCKS - 1, checked);
    $display("checkpoints checked: %0d", checked);
    if (checked == 0) fail("no checkpoint inside the run");
    if (records_of(28, 4'd1) + records_of(29, 4'd1) != 0) fail("records from a refused start");

    // The checkpoints allow the start's Doppler error for 20 ms, past the end of this run, so
    // the 25 and 50 Hz starts are also held to the 30 Hz floor from 6 ms after their start
    // (the reference model is within 15 Hz by 5.2 ms)
    check_pulled_in(13, without_error(start_of(13), 25.0).carr_freq, block + 24);
    check_pulled_in(26, without_error(start_of(26), 50.0).carr_freq, block + 24);
    common_checks(1'b0);
  endtask

  task automatic check_pulled_in(input int channel, input logic [31:0] truth, input longint from_block);
    int count;
    count = 0;
    foreach (received[r]) begin
      int error_words;
      if (int'(received[r].channel) != channel || longint'(received[r].block) < from_block) continue;
      count++;
      error_words = int'(received[r].carr - truth);
      if (error_words > int'(30.0 * WORDS_PER_HZ) || -error_words > int'(30.0 * WORDS_PER_HZ))
        fail($sformatf("channel %0d is %0.1f Hz off the signal at block %0d, 6 ms after its start",
                       channel, real'(error_words) / WORDS_PER_HZ, received[r].block));
    end
    if (count == 0) fail($sformatf("channel %0d gave no record 6 ms after its start", channel));
  endtask

  // Bit sync and the wipe on the bench's own signal, where a 20-period bit lasts 10 blocks.
  // Here the signal starts seven chips into its code and its data bits change at code periods
  // of 13 modulo 20. The prompt epochs of a channel on it fall at samples 2,032 and 4,078 of
  // each block, the second near the end of the pass. Channels started at block 1 have their
  // edge in bin 11 and declare bit sync at code period 11, the first bit that ends after it
  // ends in block 16 and the next in block 26. Channels started 45 degrees a code period off
  // the carrier stay out of frequency lock, make a code update at code period 19, and show its
  // code word in the code phase of their later records. Every record is held to the reference.

  localparam longint unsigned WIPE_CODE_START = 64'd7 << 32;
  localparam int WIPE_BIT_OFFSET = 7;

  // An eighth of a turn a code period of 2,046 samples
  localparam int PULL_IN_OFFSET = 262400;

  // Nav bases that put block 16 at x = 0 (bit 0), and at x = 75 (bit 0, block 26 at bit 1)
  localparam int BASE_AT_16 = (16 - 40) & 16'hFFFF;
  localparam int BASE_BEFORE_BIT_1 = (16 - 40 - 75) & 16'hFFFF;

  // Channels 23 and 35 (pass 11) are stopped in a block where run is cleared. The stop is
  // handed over in pass 11, after the channel's prefetch in pass 10, so it waits and applies
  // when the engine goes idle after pass 11. At the RTL's present latencies that falls while
  // bit sync works on channel 23's dump from its epoch at sample 4,078, and before it reads
  // channel 35's, which lane 2 delivers later. Whether bit sync then drops its stale write of
  // channel 23's words cannot be seen at the ports, because the first dump of the next
  // assignment sets those words up afresh. The restart checks that fresh start: the next
  // assignment reports no bit sync until it has found the edge again.
  localparam longint RESTART_BLOCK = 8;
  localparam longint DROP_BLOCK = 12;
  localparam realtime RESTART_STOP_NS = 190000.0;

  task automatic restart_at_idle(input int channel, input longint block, input int commands);
    logic [15:0] result;
    logic [31:0] data;
    int a;
    wait_block(block);
    a = newest_assignment(channel);
    if (references[a] == null || !references[a].reached_sync) fail($sformatf("channel %0d has no bit sync before its stop", channel));
    u_ring.write(REG_CONTROL, 32'h2);
    while ($realtime < u_samples.block_time[block] + RESTART_STOP_NS) #100;
    stop_channel(channel);
    wait_commands(commands + 1, 3.0e5, result);
    u_ring.write(REG_CONTROL, 32'h3);
    u_ring.read(REG_BLOCK, data);
    if (data != 32'(block + 1)) fail($sformatf("BLOCK reads %0d once run is set again, the run planned %0d", data, block + 1));

    // started again, the channel begins without bit sync, which check_first_record holds it to
    start_channel(synthetic_start(channel, block + 2, 4, 1, 1'b0, BASE_AT_16, 256));
    wait_commands(commands + 2, 1.0e5, result);
    wait_records(channel, 1, 2.0e6);
  endtask

  task automatic run_wipe();
    logic [15:0] result;
    logic [31:0] data;
    int a;

    u_samples.synthesize(SIGNAL_PRN_INDEX, FAST_CODE_WORD, WIPE_CODE_START, 0, WIPE_BIT_OFFSET);
    bsync_value = 32'h0101;
    check_cn0_table();
    bring_up();

    // The slowest frequency loop (kf = 15) keeps the pull-in channels' words, so their epochs
    // stay on the earlier sample of a pair until the code update
    gains_value = 16'h553F;
    u_ring.write(REG_LOOP_GAINS, 32'(gains_value));
    write_nav_bits(1, {8{32'hA5A5_5A5A}});
    write_nav_bits(28, {8{32'h0FF0_3CC3}});
    write_nav_bits(24, {8{32'h0000_0001}});
    write_nav_bits(30, {8{32'h8000_0001}});

    // wiped, synced without the wipe, predictions run out, before the predictions, and two
    // bits a coherent interval, on every lane
    start_channel(synthetic_start(1, 1, 4, 1, 1'b1, BASE_AT_16, 256));
    start_channel(synthetic_start(28, 1, 1, 1, 1'b1, BASE_AT_16, 0));
    start_channel(synthetic_start(14, 1, 2, 1, 1'b0, BASE_AT_16, 256));
    start_channel(synthetic_start(5, 1, 5, 1, 1'b1, BASE_AT_16, 0));
    start_channel(synthetic_start(17, 1, 7, 1, 1'b1, 200, 256));
    start_channel(synthetic_start(24, 1, 3, 2, 1'b1, BASE_BEFORE_BIT_1, 1));
    start_channel(synthetic_start(30, 1, 6, 2, 1'b1, BASE_AT_16, 256));

    // pass-11 channels, restarted below
    start_channel(synthetic_start(23, 1, 4, 1, 1'b0, BASE_AT_16, 256));
    start_channel(synthetic_start(35, 1, 2, 1, 1'b0, BASE_AT_16, 256));

    // pull-in with a code update, every lane, and every spacing that takes tap 6
    start_channel(synthetic_start(3, 1, 5, 1, 1'b1, BASE_AT_16, 256, PULL_IN_OFFSET));
    start_channel(synthetic_start(15, 1, 4, 1, 1'b0, BASE_AT_16, 256, PULL_IN_OFFSET));
    start_channel(synthetic_start(26, 1, 6, 1, 1'b1, BASE_AT_16, 256, PULL_IN_OFFSET));
    start_channel(synthetic_start(32, 1, 2, 1, 1'b0, BASE_AT_16, 256, PULL_IN_OFFSET));
    start_channel(synthetic_start(9, 1, 8, 1, 1'b1, BASE_AT_16, 256, PULL_IN_OFFSET));
    start_channel(synthetic_start(34, 1, 8, 1, 1'b0, BASE_AT_16, 256, PULL_IN_OFFSET));
    wait_commands(15, 1.0e5, result);
    if (result[7:6] != RES_APPLIED) fail($sformatf("last start gave CMD_RESULT %h", result));

    // channel 28 started with no valid prediction, and a nav command gives it some well before
    // its bit ends; the command takes effect at the channel's next prefetch, at the latest in
    // the block after the one that BLOCK shows
    wait_block(5);
    u_ring.write(REG_CMD_NAV, {7'd0, 9'd256, 16'(BASE_AT_16)});
    trigger(CMD_NAV, 28);
    wait_commands(16, 1.0e5, result);
    if (result[7:0] != {RES_APPLIED, 6'd28}) fail($sformatf("nav command gave CMD_RESULT %h", result));
    u_ring.read(REG_BLOCK, data);
    if (data > 32'd13) fail($sformatf("the nav command applied only at block %0d", data));
    a = newest_assignment(28);
    if (references[a] != null) references[a].change_nav(longint'(data) + 1, {9'd256, 16'(BASE_AT_16)});

    // channels that have bit sync are stopped with run cleared for one block, and started
    // again; channel 23 finds its new edge in bin 13
    restart_at_idle(23, RESTART_BLOCK, 16);
    restart_at_idle(35, DROP_BLOCK, 18);

    // the second bit ends in block 26, whose passes end before block 27 is complete
    wait_block(27);
    #20000;

    // each channel reached the mode that its configuration asks for
    expect_updates(1, "wiped", MODE_WIPED, 1'b0);
    expect_updates(28, "wiped after the nav command", MODE_WIPED, 1'b0);
    expect_updates(14, "synced without the wipe", MODE_SYNCED, 1'b0);
    expect_updates(5, "synced with the predictions run out", MODE_SYNCED, 1'b1);
    expect_updates(17, "synced before the predictions begin", MODE_SYNCED, 1'b1);
    expect_updates(24, "synced once the second bit ran out", MODE_SYNCED, 1'b1);
    expect_updates(30, "wiped over two bits", MODE_WIPED, 1'b0);
    foreach (assignments[i]) begin
      if (references[i] == null || !assignments[i].started || assignments[i].until_block != END_MARK) continue;
      if (assignments[i].start.carr_freq == 32'h4000_0000 && !references[i].reached_sync && assignments[i].from_block == 1)
        fail($sformatf("channel %0d never reached bit sync", assignments[i].channel));
      if (assignments[i].start.carr_freq != 32'h4000_0000 &&
          (references[i].reached_lock || references[i].updates < 22))
        fail($sformatf("channel %0d gave %0d updates, lock %0d, where the code update and four records after it were planned",
                       assignments[i].channel, references[i].updates, references[i].reached_lock));
    end

    common_checks(1'b0);
  endtask

  // The reference's C/N0 estimate against the model's, on sums that reach every branch
  task automatic check_cn0_table();
    int count;
    foreach (vector_words[i]) vector_words[i] = END_MARK;
    $readmemh("tests/cases/cn0/expect.memh", vector_words);
    count = 0;
    for (int i = 0; vector_words[i] != END_MARK && i + 5 <= 32768; i += 5) begin
      int estimate;
      estimate = trk_reference_pkg::cn0_estimate(longint'(signed'(vector_words[i])), longint'(signed'(vector_words[i + 1])),
                                                 longint'(vector_words[i + 2]), int'(vector_words[i + 3]));
      if (estimate != int'(vector_words[i + 4]))
        fail($sformatf("C/N0 of sums %0d, %0d, power %0d over %0d bits: the reference gives %0d, the model %0d",
                       signed'(vector_words[i]), signed'(vector_words[i + 1]), vector_words[i + 2], vector_words[i + 3],
                       estimate, vector_words[i + 4]));
      count++;
    end
    if (count < 10) fail($sformatf("tests/cases/cn0 holds %0d C/N0 estimates", count));
    $display("C/N0 estimates checked against the model: %0d", count);
  endtask

  // The chip's records against the model's, up to a block
  task automatic check_model_records(input string path, input longint blocks);
    int matched;
    int total;
    foreach (vector_words[i]) vector_words[i] = END_MARK;
    $readmemh(path, vector_words);
    matched = 0;
    total = 0;
    for (int i = 0; vector_words[i] != END_MARK && i + 9 <= 32768; i += 9) begin
      bit found;
      if (longint'(vector_words[i + 2]) >= blocks) continue;
      total++;
      found = 1'b0;
      foreach (received[r])
        if (32'(received[r].channel) == vector_words[i] && 32'(received[r].gen) == vector_words[i + 1] &&
            received[r].block == vector_words[i + 2] && 32'(received[r].sample) == vector_words[i + 3]) begin
          found = 1'b1;
          if (32'(received[r].frac) != vector_words[i + 4] || 32'(received[r].mode) != vector_words[i + 5] ||
              32'(received[r].flags) != vector_words[i + 6] || 32'(received[r].cn0) != vector_words[i + 7] ||
              received[r].carr != vector_words[i + 8])
            fail($sformatf("channel %0d record at block %0d sample %0d: frac %h mode %0d flags %b C/N0 %0d carrier %h, the model gives frac %h mode %0d flags %b C/N0 %0d carrier %h",
                           received[r].channel, received[r].block, received[r].sample, received[r].frac, received[r].mode,
                           received[r].flags, received[r].cn0, received[r].carr, vector_words[i + 4][15:0],
                           vector_words[i + 5], vector_words[i + 6][3:0], vector_words[i + 7], vector_words[i + 8]));
          break;
        end
      if (found) matched++;
      else fail($sformatf("no record of channel %0d at block %0d sample %0d, where the model makes one",
                          vector_words[i], vector_words[i + 2], vector_words[i + 3]));
    end
    if (total < 20) fail($sformatf("%s holds only %0d model records before block %0d", path, total, blocks));
    $display("records matched to the model: %0d of %0d", matched, total);
  endtask

  // Bit sync with a carrier error, C/N0 and a nav command that lifts an expiry, on the model's
  // case of the fast code that slows to the nominal rate after the first bit. Channels 17 and
  // 30 start a fortieth of a turn a code period off the carrier, which turns their prompt
  // over before frequency lock, where bit sync must not count it. Channels 4 and 8 start
  // exactly. A C/N0 estimate needs 20 code periods in the power sums after the update that
  // zeroed them, and each update with a code update returns the channel to the nominal rate,
  // so the second bits end only in block 92 and this is the longest run. Every record is
  // held to the model's records as well as to the reference.
  localparam longint BIT_SYNC_BLOCKS = 93;

  task automatic run_bit_sync();
    logic [15:0] result;
    logic [31:0] data;
    logic [255:0] bits;
    int count;
    int a;

    load_case("bit_sync");
    foreach (vector_words[i]) vector_words[i] = END_MARK;
    $readmemh("tests/cases/bit_sync/nav.memh", vector_words);
    bsync_value = 32'h0101;
    bring_up();
    count = 0;
    foreach (starts[i])
      if (starts[i].op == CMD_START) begin
        for (int k = 0; k < 8; k++) bits[32 * k +: 32] = vector_words[8 * int'(starts[i].channel) + k];
        write_nav_bits(int'(starts[i].channel), bits);
      end
    foreach (starts[i])
      if (starts[i].op == CMD_START) begin
        start_channel(starts[i]);
        count++;
      end
    wait_commands(count, 1.0e5, result);
    if (result[7:6] != RES_APPLIED) fail($sformatf("last start gave CMD_RESULT %h", result));

    // the nav command is handed over a block or two ahead of the block where the model applies
    // it; no dump of its channel needs the predictions in between
    foreach (starts[i])
      if (starts[i].op == CMD_NAV) begin
        wait_block(longint'(starts[i].block) - 2);
        u_ring.write(REG_CMD_NAV, starts[i].nav);
        trigger(CMD_NAV, int'(starts[i].channel));
        count++;
        wait_commands(count, 1.0e5, result);
        if (result[7:0] != {RES_APPLIED, 6'(starts[i].channel)}) fail($sformatf("nav command gave CMD_RESULT %h", result));
        u_ring.read(REG_BLOCK, data);
        a = newest_assignment(int'(starts[i].channel));
        if (references[a] != null) references[a].change_nav(longint'(data) + 1, starts[i].nav[24:0]);
      end
    wait_block(BIT_SYNC_BLOCKS);
    #20000;

    check_model_records("tests/cases/bit_sync/records.memh", BIT_SYNC_BLOCKS);

    // the carrier error turned the prompt over before lock, and bit sync took the true edge
    check_true_edge(17, 4, 13);
    check_true_edge(30, 8, 11);

    // C/N0 at the second bit, and the expiry that the nav command lifted
    count = 0;
    foreach (received[r]) if (received[r].cn0 != 8'd0 && received[r].cn0 != 8'd255) count++;
    if (count < 3) fail($sformatf("%0d records carry a C/N0 estimate, where at least three were planned", count));
    expect_updates(20, "expired at the first bit", MODE_SYNCED, 1'b1);
    expect_updates(20, "wiped once the nav command lifted its expiry", MODE_WIPED, 1'b0);
    common_checks(1'b0);
  endtask

  // A channel started off the carrier finds the edge of one started exactly on it
  task automatic check_true_edge(input int channel, input int exact, input int true_bin);
    int a;
    int early;
    longint epoch[2];
    a = newest_assignment(channel);
    early = 0;
    if (references[a] == null) begin
      fail($sformatf("channel %0d has no reference", channel));
      return;
    end
    foreach (references[a].early_edges[b]) if (b != true_bin) early += references[a].early_edges[b];
    if (early == 0) fail($sformatf("channel %0d's carrier error turned no prompt over before frequency lock", channel));
    if (!references[a].reached_sync || references[a].edge_bin != true_bin)
      fail($sformatf("the reference puts channel %0d's edge in bin %0d, the signal's is in bin %0d", channel,
                     references[a].edge_bin, true_bin));
    foreach (epoch[k]) begin
      epoch[k] = -1;
      foreach (received[r])
        if (int'(received[r].channel) == (k == 0 ? channel : exact) && received[r].flags[FLAG_BIT_SYNC]) begin
          epoch[k] = longint'(received[r].block) * SAMPLES_PER_BLOCK + longint'(received[r].sample);
          break;
        end
    end
    if (epoch[0] < 0 || epoch[0] != epoch[1])
      fail($sformatf("channel %0d's first bit ends at sample %0d, that of channel %0d on the same signal at %0d",
                     channel, epoch[0], exact, epoch[1]));
  endtask

  // A record of the channel in the given mode, with NAV_EXPIRED as given, matched by the reference
  task automatic expect_updates(input int channel, input string what, input logic [1:0] mode, input bit expired);
    int count;
    count = 0;
    foreach (received[r])
      if (int'(received[r].channel) == channel && received[r].mode == mode && received[r].flags[FLAG_BIT_SYNC] &&
          received[r].flags[FLAG_NAV_EXPIRED] == expired)
        count++;
    if (count == 0) fail($sformatf("channel %0d gave no record %s", channel, what));
  endtask
