// Self-checking top-level testbench of alness_trk, one scenario a run (+test=NAME)
module alness_trk_tb;
  import trk_pkg::*;
  import trk_bench_pkg::*;

  localparam int LANES = 3;
  localparam int CHANNELS = 12 * LANES;
  localparam logic [3:0] NODE_ID = 4'd3;
  localparam int CORE_CHAINS = 39;
  localparam int RING_CHAINS = 3;
  localparam real SMP_PERIOD_NS = 61.094;
  localparam real RING_PERIOD_NS = 50.0;
  localparam longint SAMPLES_PER_MS = 16368;
  localparam longint CODE_WRAP = 64'd1023 << 32;
  localparam logic [31:0] ID_VALUE = {24'hA17C_01, 8'(LANES)};
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
  localparam real WORDS_PER_HZ = 4294967296.0 / 16.368e6;

  // Clocks
  real  core_period_ns = 8.333;
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_ring = 1'b0;

  // Every delay in the bench is a constant. A delay read from a variable makes Verilator copy
  // the design's registers in its active region, which made every run about 40% slower.
  initial begin
    #1.1;
    forever begin
      #4.166 clk_core = ~clk_core;
      #4.167 clk_core = ~clk_core;
    end
  end

  initial begin
    #7.3;
    forever #(SMP_PERIOD_NS / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #13.9;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // Pins
  logic                   rst_core_n = 1'b1;
  logic                   rst_smp_n = 1'b1;
  logic                   rst_ring_n = 1'b1;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [1:0]             smp_data;
  logic                   scan_smp_in = 1'b0;
  logic                   scan_smp_out;
  logic                   ring_in_valid;
  logic                   ring_in_first;
  logic [31:0]            ring_in_data;
  logic                   ring_out_valid;
  logic                   ring_out_first;
  logic [31:0]            ring_out_data;
  logic [RING_CHAINS-1:0] scan_ring_in = '0;
  logic [RING_CHAINS-1:0] scan_ring_out;
  logic                   meas_valid;
  logic                   meas_last;
  logic [63:0]            meas_data;
  logic                   meas_ready;
  logic [CORE_CHAINS-1:0] scan_core_in = '0;
  logic [CORE_CHAINS-1:0] scan_core_out;

  alness_trk dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .scan_en(scan_en), .test_mode(test_mode),
    .clk_smp(clk_smp), .rst_smp_n(rst_smp_n), .smp_data(smp_data),
    .scan_smp_in(scan_smp_in), .scan_smp_out(scan_smp_out),
    .clk_ring(clk_ring), .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid), .ring_in_first(ring_in_first), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_first(ring_out_first), .ring_out_data(ring_out_data),
    .scan_ring_in(scan_ring_in), .scan_ring_out(scan_ring_out),
    .meas_valid(meas_valid), .meas_last(meas_last), .meas_data(meas_data), .meas_ready(meas_ready),
    .scan_core_in(scan_core_in), .scan_core_out(scan_core_out)
  );

  // Bench models
  trk_sample_driver u_samples (
    .clk(clk_smp), .rst_n(rst_smp_n), .smp_data(smp_data)
  );

  trk_ring_master #(.NODE_ID(NODE_ID)) u_ring (
    .clk(clk_ring), .rst_n(rst_ring_n), .core_rst_n(rst_core_n),
    .in_valid(ring_in_valid), .in_first(ring_in_first), .in_data(ring_in_data),
    .out_valid(ring_out_valid), .out_first(ring_out_first), .out_data(ring_out_data)
  );

  trk_stream_sink u_stream (
    .clk(clk_core), .rst_n(rst_core_n),
    .meas_valid(meas_valid), .meas_last(meas_last), .meas_data(meas_data), .meas_ready(meas_ready)
  );

  // Failures
  int errors = 0;

  function automatic string now();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s (%s)", text, now());
    if (errors + u_ring.errors + u_stream.errors > 20) finish();
  endtask

  initial begin
    forever begin
      #10000;
      if (errors + u_ring.errors + u_stream.errors > 20) finish();
    end
  end

  task automatic finish();
    int total;
    total = errors + u_ring.errors + u_stream.errors;
    $display("summary: %0d records, %0d requests, %0d naks, %0d foreign packets forwarded, %0d errors",
             u_stream.record_count, u_ring.requests_sent, u_ring.naks_seen, u_ring.foreign_seen, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", total);
    $finish;
  endtask

  // Test vectors
  typedef struct packed {
    logic [31:0] channel;
    logic [31:0] block;
    logic [31:0] carr_freq;
    logic [31:0] code_freq;
    logic [31:0] carr_phase;
    logic [31:0] code_frac;
    logic [31:0] code_chip;
    logic [31:0] config_word;
    logic [31:0] nav;
    logic [31:0] op;
  } start_t;

  typedef struct packed {
    logic [31:0] channel;
    logic [31:0] block;
    logic [31:0] sample;
    logic [31:0] code_frac;
    logic [31:0] mode;
    logic [31:0] carr;
    logic [31:0] sample_tolerance;
    logic [31:0] carr_tolerance;
  } checkpoint_t;

  start_t      starts[$];
  checkpoint_t checkpoints[$];
  logic [31:0] vector_words[32768];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    u_samples.load({folder, "/samples.memh"});
    if (u_samples.word_count < 1000) fail($sformatf("%s holds only %0d sample words", folder, u_samples.word_count));

    foreach (vector_words[i]) vector_words[i] = END_MARK;
    $readmemh({folder, "/starts.memh"}, vector_words);
    starts.delete();
    for (int i = 0; vector_words[i] != END_MARK && i + 10 <= 32768; i += 10)
      starts.push_back({vector_words[i], vector_words[i + 1], vector_words[i + 2], vector_words[i + 3],
                        vector_words[i + 4], vector_words[i + 5], vector_words[i + 6], vector_words[i + 7],
                        vector_words[i + 8], vector_words[i + 9]});

    foreach (vector_words[i]) vector_words[i] = END_MARK;
    $readmemh({folder, "/expect.memh"}, vector_words);
    checkpoints.delete();
    for (int i = 0; vector_words[i] != END_MARK && i + 8 <= 32768; i += 8)
      checkpoints.push_back({vector_words[i], vector_words[i + 1], vector_words[i + 2], vector_words[i + 3],
                             vector_words[i + 4], vector_words[i + 5], vector_words[i + 6], vector_words[i + 7]});

    $display("case %s: %0d sample words, %0d starts, %0d checkpoints",
             name, u_samples.word_count, starts.size(), checkpoints.size());
    if (starts.size() == 0) fail($sformatf("%s has no starts", folder));
  endtask

  // The start of a channel; the files list starts in the order of their prefetches
  function automatic start_t start_of(input int channel);
    foreach (starts[i]) if (int'(starts[i].channel) == channel) return starts[i];
    $display("BENCH FAIL the case has no start for channel %0d", channel);
    errors++;
    return starts[0];
  endfunction

  // A start of the track case made exact: the case starts channels 13 and 26 with Doppler
  // errors of +25 and +50 Hz, and the code word carries the error divided by 1,540
  function automatic start_t without_error(input start_t start, input real hz);
    start_t result;
    result = start;
    result.carr_freq = start.carr_freq - 32'($rtoi(hz * WORDS_PER_HZ + 0.5));
    result.code_freq = start.code_freq - 32'($rtoi(hz / 1540.0 * WORDS_PER_HZ + 0.5));
    return result;
  endfunction

  // Code and carrier arithmetic of a start, per sample from the first sample of its block
  function automatic int spacing_of(input start_t start);
    if (start.config_word[8:5] == 4'd0) return 1;
    if (start.config_word[8:5] > 4'd8) return 8;
    return int'(start.config_word[8:5]);
  endfunction

  function automatic longint unsigned code_position(input start_t start);
    return (longint'(start.code_chip[9:0]) << 32) + longint'(start.code_frac);
  endfunction

  // Prompt epoch k after a start (k = 0 closes the partial first period)
  function automatic longint epoch_offset(input start_t start, input int k);
    longint unsigned target;
    longint unsigned freq;
    target = CODE_WRAP * longint'(k + 1);
    freq = longint'(start.code_freq);
    return longint'((target - code_position(start) + freq - 1) / freq) + 2 * spacing_of(start);
  endfunction

  // Samples in a code period at the start's code rate
  function automatic longint period_of(input start_t start);
    return longint'((CODE_WRAP + longint'(start.code_freq) / 2) / longint'(start.code_freq));
  endfunction

  function automatic logic [15:0] frac_at(input start_t start, input longint offset);
    longint unsigned position;
    position = code_position(start) + longint'(start.code_freq) * offset;
    return position[31:16];
  endfunction

  // The same channel, started at another block with its phases carried along
  function automatic start_t moved(input start_t start, input longint block);
    start_t result;
    longint samples;
    longint unsigned position;
    longint unsigned step;
    result = start;
    samples = (block - longint'(start.block)) * SAMPLES_PER_BLOCK;
    step = longint'(start.code_freq) * longint'(samples < 0 ? -samples : samples);
    step = step % CODE_WRAP;
    position = code_position(start);
    if (samples >= 0) position = (position + step) % CODE_WRAP;
    else position = (position + CODE_WRAP - step) % CODE_WRAP;
    result.block = 32'(block);
    result.code_chip = 32'(position >> 32);
    result.code_frac = position[31:0];
    result.carr_phase = start.carr_phase + 32'(longint'(start.carr_freq) * samples);
    return result;
  endfunction

  // Records
  typedef struct packed {
    logic [11:0] seq;
    logic [7:0]  cn0;
    logic [5:0]  channel;
    logic [3:0]  gen;
    logic [1:0]  mode;
    logic [3:0]  flags;
    logic [11:0] sample;
    logic [15:0] frac;
    logic [31:0] carr;
    logic [31:0] block;
  } record_t;

  function automatic record_t decode(input logic [127:0] raw);
    record_t record;
    record.seq     = raw[R0_SEQ_LSB +: 12];
    record.cn0     = raw[R0_CN0_LSB +: 8];
    record.channel = raw[R0_CH_LSB +: 6];
    record.gen     = raw[R0_GEN_LSB +: 4];
    record.mode    = raw[R0_MODE_LSB +: 2];
    record.flags   = raw[R0_FLAGS_LSB +: 4];
    record.sample  = raw[R0_SAMPLE_LSB +: 12];
    record.frac    = raw[R0_FRAC_LSB +: 16];
    record.block   = raw[64 + R1_BLOCK_LSB +: 32];
    record.carr    = raw[64 + R1_CARR_LSB +: 32];
    return record;
  endfunction

  // Assignments: one for every start or stop handed to the chip
  typedef struct packed {
    logic [5:0]  channel;
    logic [3:0]  gen;
    logic        started;
    logic        exact;
    logic [31:0] from_block;
    logic [31:0] until_block;
    start_t      start;
  } assignment_t;

  assignment_t assignments[$];
  int          assignment_records[$];
  longint      assignment_last_epoch[$];
  int          assignment_missing[$];
  logic [1:0]  assignment_last_mode[$];
  logic [3:0]  channel_gen[CHANNELS];
  int          newest_seen[CHANNELS];
  longint      epoch_slack = 2;

  // Every record, for the checkpoints and the scenario checks
  record_t     received[$];
  int          seq_gaps = 0;
  logic [11:0] next_seq = '0;
  bit          seq_known = 1'b0;
  int          first_record_exact = 0;

  // Bit-exact references of the started assignments (null where the bench cannot follow one).
  // A reference computes block k when the chip has captured it, so it is ahead of the records.
  trk_reference_pkg::channel_reference references[$];
  longint      model_end[$];
  longint      forgive_from[$];
  int          model_cursor[$];
  longint      model_last_block = -1;
  int          reference_checked = 0;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Predictions as written to the chip, and the gains in force
  logic [255:0] nav_written[CHANNELS] = '{default: '0};
  bit           nav_known[CHANNELS] = '{default: 1'b0};
  logic [15:0]  gains_value = 16'h5532;
  logic [31:0]  bsync_value = 32'h0804;

  // A core reset alone restarts the chip's block numbering at a ring word that the bench does
  // not know, so no reference follows a start after one
  bit           numbering_known = 1'b1;

  // The references stop where the chip's processing of the samples can no longer be told:
  // blocks from stop_block on are not computed, and records from forgive_block on may be missing
  task automatic freeze_references(input longint forgive_block, input longint stop_block);
    foreach (references[a]) begin
      if (references[a] == null) continue;
      if (stop_block < model_end[a]) model_end[a] = stop_block;
      if (forgive_block < forgive_from[a]) forgive_from[a] = forgive_block;
    end
  endtask

  task automatic drop_reference(input int a);
    if (a >= 0 && references[a] != null) begin
      model_end[a] = -1;
      forgive_from[a] = -1;
    end
  endtask

  // The newest assignment of a channel, whose start the chip refused or dropped
  task automatic drop_newest_reference(input int channel);
    for (int a = assignments.size() - 1; a >= 0; a--)
      if (assignments[a].channel == 6'(channel)) begin
        drop_reference(a);
        return;
      end
  endtask

  task automatic run_references(input longint block);
    trk_reference_pkg::block_samples_t samples;
    bit gathered;
    gathered = 1'b0;
    model_last_block = block;
    foreach (references[a]) begin
      if (references[a] == null || block < longint'(assignments[a].from_block) || block >= model_end[a]) continue;
      if (!gathered) begin
        for (int n = 0; n < SAMPLES_PER_BLOCK; n++) samples[n] = u_samples.sample_value(u_samples.file_index(block, n));
        gathered = 1'b1;
      end
      references[a].run_block(block, samples);
    end
  endtask

  initial forever begin
    @(u_samples.block_done);
    run_references(u_samples.last_block);
  end

  // Expected records passed over by a record count as missing, and must be dropped ones
  task automatic check_with_reference(input int a, input record_t record);
    trk_reference_pkg::expected_t expect_record;
    int k;
    k = model_cursor[a];
    while (k < references[a].expected.size() &&
           (references[a].expected[k].block < longint'(record.block) ||
            (references[a].expected[k].block == longint'(record.block) && references[a].expected[k].sample < int'(record.sample))))
      k++;
    if (k >= references[a].expected.size() || references[a].expected[k].block != longint'(record.block) ||
        references[a].expected[k].sample != int'(record.sample)) begin
      fail($sformatf("channel %0d generation %0d record at block %0d sample %0d, where the reference makes none",
                     record.channel, record.gen, record.block, record.sample));
      return;
    end
    expect_record = references[a].expected[k];
    if (assignment_records[a] == 0 && k == 0) first_record_exact++;
    assignment_missing[a] += k - model_cursor[a];
    model_cursor[a] = k + 1;
    reference_checked++;
    if (record.mode != expect_record.mode || record.flags != expect_record.flags || record.cn0 != expect_record.cn0 ||
        record.frac != expect_record.frac || record.carr != expect_record.carr)
      fail($sformatf("channel %0d record at block %0d sample %0d: mode %0d flags %b C/N0 %0d frac %h carrier %h, the reference gives mode %0d flags %b C/N0 %0d frac %h carrier %h",
                     record.channel, record.block, record.sample, record.mode, record.flags, record.cn0, record.frac,
                     record.carr, expect_record.mode, expect_record.flags, expect_record.cn0, expect_record.frac,
                     expect_record.carr));
  endtask

  // Expected records that never came, up to where they may be missing
  task automatic count_unreceived();
    foreach (references[a]) begin
      longint limit;
      if (references[a] == null) continue;
      limit = forgive_from[a] < model_last_block - 1 ? forgive_from[a] : model_last_block - 1;
      while (model_cursor[a] < references[a].expected.size() && references[a].expected[model_cursor[a]].block < limit) begin
        assignment_missing[a]++;
        model_cursor[a]++;
      end
    end
  endtask

  // A core reset clears generations, sequence numbers and DROPS
  task automatic reset_record_state();
    freeze_references(u_samples.last_block - 1, u_samples.last_block + 1);
    seq_known = 1'b0;
    next_seq = '0;
    seq_gaps = 0;
    foreach (assignment_missing[a]) assignment_missing[a] = 0;
    foreach (channel_gen[c]) channel_gen[c] = '0;
    foreach (newest_seen[c]) newest_seen[c] = -1;
    foreach (assignments[a]) assignments[a].until_block = '0;
  endtask

  function automatic int find_assignment(input int channel, input logic [3:0] gen);
    for (int a = assignments.size() - 1; a >= 0; a--)
      if (assignments[a].channel == 6'(channel) && assignments[a].gen == gen && assignments[a].until_block != '0)
        return a;
    return -1;
  endfunction

  task automatic add_assignment(input int channel, input bit started, input longint from_block, input start_t start);
    assignment_t entry;
    channel_gen[channel] = channel_gen[channel] + 4'd1;
    entry.channel = 6'(channel);
    entry.gen = channel_gen[channel];
    entry.started = started;
    entry.exact = started;
    entry.from_block = 32'(from_block);
    entry.until_block = END_MARK;
    entry.start = start;
    // the previous assignment of the channel ends where this one begins
    for (int a = assignments.size() - 1; a >= 0; a--)
      if (assignments[a].channel == 6'(channel) && assignments[a].until_block == END_MARK) begin
        assignments[a].until_block = 32'(from_block);
        if (references[a] != null) begin
          if (from_block < model_end[a]) model_end[a] = from_block;
          if (!started && u_samples.last_block < forgive_from[a]) forgive_from[a] = u_samples.last_block;
        end
        break;
      end
    assignments.push_back(entry);
    if (started && numbering_known) begin
      trk_reference_pkg::channel_reference reference;
      reference = new(channel, entry.gen, from_block, start.carr_freq, start.code_freq, start.carr_phase,
                      start.code_frac, start.code_chip[9:0], start.config_word[14:0], start.nav[24:0]);
      reference.bsync = bsync_value[15:0];
      reference.gains = gains_value;
      reference.nav_bits = nav_written[channel];
      reference.nav_known = nav_known[channel];
      references.push_back(reference);
    end else begin
      references.push_back(null);
    end
    model_end.push_back(NEVER);
    forgive_from.push_back(NEVER);
    model_cursor.push_back(0);
    assignment_records.push_back(0);
    assignment_last_epoch.push_back(-1);
    assignment_missing.push_back(0);
    assignment_last_mode.push_back(MODE_PULL_IN);
  endtask

  // Samples before and after a sample reset are not continuous, nor are the channels' epochs
  task automatic break_epochs();
    freeze_references(u_samples.last_block, u_samples.last_block + 1);
    foreach (assignment_last_epoch[a]) begin
      assignment_last_epoch[a] = -1;
      if (assignment_records[a] == 0) assignments[a].exact = 1'b0;
    end
  endtask

  // The first update pairs the dumps of code periods 1 and 2, so the first record falls on the
  // third prompt epoch after the start, where the start alone fixes the block, sample and
  // fraction; a later first record means that the earlier ones were dropped
  task automatic check_first_record(input int a, input record_t record);
    start_t start;
    longint epoch;
    longint first;
    longint k;
    longint period;
    start = assignments[a].start;
    period = period_of(start);
    epoch = longint'(record.block) * SAMPLES_PER_BLOCK + longint'(record.sample);
    if (record.mode != MODE_PULL_IN || record.flags[FLAG_BIT_SYNC] || record.flags[FLAG_NAV_EXPIRED])
      fail($sformatf("channel %0d generation %0d starts in mode %0d with flags %b, carrying old state",
                     record.channel, record.gen, record.mode, record.flags));
    if (!assignments[a].exact) return;
    first = longint'(start.block) * SAMPLES_PER_BLOCK + epoch_offset(start, 2);
    k = 2 + (epoch - first + period / 2) / period;
    if (epoch < first - period / 2) k = 1;
    if (k == 2 && epoch == first && record.frac == frac_at(start, epoch_offset(start, 2))) begin
      first_record_exact++;
      return;
    end
    if (k > 2) begin
      first = longint'(start.block) * SAMPLES_PER_BLOCK + epoch_offset(start, int'(k));
      if (epoch >= first - epoch_slack && epoch <= first + epoch_slack) begin
        assignment_missing[a] += int'(k) - 2;
        return;
      end
    end
    fail($sformatf("channel %0d generation %0d: first record at block %0d sample %0d frac %h, the start predicts block %0d sample %0d frac %h",
                   record.channel, record.gen, record.block, record.sample, record.frac,
                   first / SAMPLES_PER_BLOCK, first % SAMPLES_PER_BLOCK, frac_at(start, first - longint'(start.block) * SAMPLES_PER_BLOCK)));
  endtask

  bit trace_records = 1'b0;

  task automatic check_record(input record_t record);
    int a;
    int channel;
    longint epoch;
    longint step;
    longint periods;
    longint period;

    if (trace_records)
      $display("record seq %0d ch %0d gen %0d mode %0d flags %b cn0 %0d block %0d sample %0d frac %h carr %h (%0.1f Hz)",
               record.seq, record.channel, record.gen, record.mode, record.flags, record.cn0, record.block,
               record.sample, record.frac, record.carr, (real'(record.carr) - 1073741824.0) / WORDS_PER_HZ);

    // Sequence numbers count dropped records too
    if (seq_known && record.seq != next_seq) seq_gaps += int'(12'(record.seq - next_seq));
    else if (!seq_known && record.seq != 12'd0) seq_gaps += int'(record.seq);
    seq_known = 1'b1;
    next_seq = record.seq + 12'd1;

    channel = int'(record.channel);
    if (channel >= CHANNELS) begin
      fail($sformatf("record for channel %0d", channel));
      return;
    end
    if (record.sample >= 12'(SAMPLES_PER_BLOCK)) fail($sformatf("record sample index %0d", record.sample));
    if (record.mode == 2'd3) fail($sformatf("channel %0d record with mode 3", channel));
    if (record.flags[3]) fail($sformatf("channel %0d record with the reserved flag set", channel));
    if (record.mode != MODE_PULL_IN && !record.flags[FLAG_BIT_SYNC])
      fail($sformatf("channel %0d record in mode %0d without the bit-sync flag", channel, record.mode));

    a = find_assignment(channel, record.gen);
    if (a < 0) begin
      fail($sformatf("record of channel %0d with generation %0d, which was never assigned", channel, record.gen));
      return;
    end
    if (!assignments[a].started) begin
      fail($sformatf("record of stopped channel %0d generation %0d", channel, record.gen));
      return;
    end
    if (a < newest_seen[channel])
      fail($sformatf("channel %0d record of generation %0d after one of generation %0d",
                     channel, record.gen, assignments[newest_seen[channel]].gen));
    else
      newest_seen[channel] = a;

    epoch = longint'(record.block) * SAMPLES_PER_BLOCK + longint'(record.sample);
    if (record.block < assignments[a].from_block)
      fail($sformatf("channel %0d record at block %0d, before its start block %0d", channel, record.block,
                     assignments[a].from_block));
    if (record.block >= assignments[a].until_block)
      fail($sformatf("channel %0d generation %0d record at block %0d, after its successor began at block %0d",
                     channel, record.gen, record.block, assignments[a].until_block));

    if (references[a] != null && longint'(record.block) < model_end[a]) begin
      check_with_reference(a, record);
    end else if (assignment_records[a] == 0) begin
      check_first_record(a, record);
    end else if (assignment_last_epoch[a] >= 0 && (references[a] == null || period_of(assignments[a].start) == SAMPLES_PER_MS)) begin
      // Spacing of records in whole code periods. A channel on the fast synthesized code slows
      // to the nominal rate at its first code update, so where no reference follows it this
      // spacing is not predictable and is left to the other checks.
      period = period_of(assignments[a].start);
      step = epoch - assignment_last_epoch[a];
      periods = (step + period / 2) / period;
      if (periods < 1 || step < periods * period - epoch_slack * periods ||
          step > periods * period + epoch_slack * periods)
        fail($sformatf("channel %0d epochs %0d samples apart (previous %0d, now block %0d sample %0d)",
                       channel, step, assignment_last_epoch[a], record.block, record.sample));
      else if (record.mode == MODE_PULL_IN && assignment_last_mode[a] == MODE_PULL_IN)
        assignment_missing[a] += int'(periods) - 1;
    end
    assignment_records[a]++;
    assignment_last_epoch[a] = epoch;
    assignment_last_mode[a] = record.mode;
  endtask

  initial begin
    reset_record_state();
    forever begin
      @(u_stream.record_arrived);
      while (u_stream.records.size() > 0) begin
        record_t record;
        record = decode(u_stream.records.pop_front());
        received.push_back(record);
        check_record(record);
      end
    end
  end

  // Checkpoints derived from the signal truth
  task automatic check_checkpoints(input longint last_block, output int checked);
    checked = 0;
    foreach (checkpoints[i]) begin
      checkpoint_t point;
      longint target;
      int best;
      longint best_distance;
      point = checkpoints[i];
      if (longint'(point.block) > last_block) continue;
      target = longint'(point.block) * SAMPLES_PER_BLOCK + longint'(point.sample);
      best = -1;
      best_distance = 0;
      foreach (received[r]) begin
        longint epoch;
        longint distance;
        if (32'(received[r].channel) != point.channel) continue;
        epoch = longint'(received[r].block) * SAMPLES_PER_BLOCK + longint'(received[r].sample);
        distance = epoch > target ? epoch - target : target - epoch;
        if (best < 0 || distance < best_distance) begin
          best = r;
          best_distance = distance;
        end
      end
      // after bit sync records come only at bit ends, so a checkpoint of any mode may go unmatched
      if (best < 0 || best_distance > SAMPLES_PER_MS / 2) begin
        if (point.mode != 32'hFF)
          fail($sformatf("no record of channel %0d near checkpoint block %0d sample %0d",
                         point.channel, point.block, point.sample));
        continue;
      end
      checked++;
      begin
        record_t record;
        int carr_error;
        record = received[best];
        carr_error = int'(record.carr - point.carr);
        if (best_distance > longint'(point.sample_tolerance))
          fail($sformatf("channel %0d epoch at block %0d sample %0d, truth block %0d sample %0d (tolerance %0d)",
                         record.channel, record.block, record.sample, point.block, point.sample, point.sample_tolerance));
        if (point.mode != 32'hFF && 32'(record.mode) != point.mode)
          fail($sformatf("channel %0d mode %0d at block %0d sample %0d, expected %0d",
                         record.channel, record.mode, record.block, record.sample, point.mode));
        if (carr_error > int'(point.carr_tolerance) || -carr_error > int'(point.carr_tolerance))
          fail($sformatf("channel %0d carrier word %h at block %0d sample %0d, truth %h (%0.1f Hz off, tolerance %0.1f Hz)",
                         record.channel, record.carr, record.block, record.sample, point.carr,
                         real'(carr_error) / WORDS_PER_HZ, real'(point.carr_tolerance) / WORDS_PER_HZ));
      end
    end
  endtask

  // Register access
  task automatic expect_register(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    u_ring.read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // Completions that CMD_RESULT has to count
  int commands_issued = 0;

  task automatic stage_command(input start_t start);
    fork
      u_ring.write(REG_CMD_CARR_FREQ, start.carr_freq);
      u_ring.write(REG_CMD_CODE_FREQ, start.code_freq);
      u_ring.write(REG_CMD_CARR_PHASE, start.carr_phase);
      u_ring.write(REG_CMD_CODE_FRAC, start.code_frac);
      u_ring.write(REG_CMD_CODE_CHIP, start.code_chip);
      u_ring.write(REG_CMD_CONFIG, start.config_word);
      u_ring.write(REG_CMD_BLOCK, start.block);
      u_ring.write(REG_CMD_NAV, start.nav);
    join
  endtask

  // The trigger is written only after every staging write has been answered
  task automatic trigger(input logic [1:0] op, input int channel);
    u_ring.write(REG_CMD_TRIGGER, {22'd0, op, 2'd0, 6'(channel)});
    commands_issued++;
  endtask

  task automatic start_channel(input start_t start);
    stage_command(start);
    trigger(CMD_START, int'(start.channel));
    add_assignment(int'(start.channel), 1'b1, longint'(start.block), start);
  endtask

  task automatic stop_channel(input int channel);
    start_t none;
    none = '0;
    trigger(CMD_STOP, channel);
    add_assignment(channel, 1'b0, u_samples.last_block + 2, none);
  endtask

  // Wait for the command count in CMD_RESULT, and return the last result
  task automatic wait_commands(input int count, input real limit_ns, output logic [15:0] result);
    realtime deadline;
    logic [31:0] data;
    deadline = $realtime + limit_ns;
    do begin
      u_ring.read(REG_CMD_RESULT, data);
      if (data[15:8] == 8'(count)) break;
      #2000;
    end while ($realtime < deadline);
    result = data[15:0];
    if (data[15:8] != 8'(count))
      fail($sformatf("CMD_RESULT count %0d, expected %0d after %0.0f ns", data[15:8], count % 256, limit_ns));
  endtask

  task automatic read_active(output logic [47:0] mask);
    logic [31:0] low;
    logic [31:0] high;
    u_ring.read(REG_ACTIVE_LO, low);
    u_ring.read(REG_ACTIVE_HI, high);
    mask = {high[15:0], low};
  endtask

  // Predictions of a channel, written before its start so that its reference knows them
  task automatic write_nav_bits(input int channel, input logic [255:0] bits);
    for (int k = 0; k < 8; k += 4)
      fork
        u_ring.write(REG_NAV_BITS + 16'(channel * 8 + k), bits[32 * k +: 32]);
        u_ring.write(REG_NAV_BITS + 16'(channel * 8 + k + 1), bits[32 * (k + 1) +: 32]);
        u_ring.write(REG_NAV_BITS + 16'(channel * 8 + k + 2), bits[32 * (k + 2) +: 32]);
        u_ring.write(REG_NAV_BITS + 16'(channel * 8 + k + 3), bits[32 * (k + 3) +: 32]);
      join
    nav_written[channel] = bits;
    nav_known[channel] = 1'b1;
  endtask

  // Time
  task automatic wait_block(input longint block);
    while (u_samples.last_block < block) @(u_samples.block_done);
  endtask

  task automatic delay_ps(input longint ps);
    repeat (ps / 1000000) #1000.0;
    repeat (ps % 1000000 / 1000) #1.0;
    repeat (ps % 1000) #0.001;
  endtask

  localparam logic [15:0] BSYNC_RESET = 16'h0804;
  localparam logic [15:0] LOOP_GAINS_RESET = 16'h5532;

  // Power-up: the pins fall once the synchronizers have seen them high, so that every
  // asynchronous reset sees an edge, and rise apart so that no domain leaves reset on
  // another's edge
  task automatic bring_up();
    logic [31:0] data;
    #251.3;
    rst_ring_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_core_n = 1'b0;
    #1.0;
    u_ring.armed = 1'b1;
    u_stream.armed = 1'b1;
    #202.4;
    rst_ring_n = 1'b1;
    #71.3;
    rst_smp_n = 1'b1;
    #45.1;
    rst_core_n = 1'b1;
    u_ring.read(REG_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    expect_register(REG_BSYNC, 32'hFFFF, 32'(BSYNC_RESET), "BSYNC after power-up");
    expect_register(REG_LOOP_GAINS, 32'hFFFF, 32'(LOOP_GAINS_RESET), "LOOP_GAINS after power-up");
    if (bsync_value != 32'(BSYNC_RESET)) u_ring.write(REG_BSYNC, bsync_value);
    u_ring.write(REG_CONTROL, 32'h3);
  endtask

  // A block that a start can name: two ahead of a fresh reading of BLOCK, or one when the
  // next block is far enough away that the hand-over comes before it completes
  task automatic next_start_block(output longint block, input int ahead = 2);
    logic [31:0] data;
    u_ring.read(REG_BLOCK, data);
    block = longint'(data) + ahead;
  endtask

  // End of run: drops against the sequence gaps and the channels' missing code periods
  task automatic common_checks(input bit expect_drops);
    logic [31:0] drops;
    logic [31:0] status;
    int missing;
    missing = 0;
    count_unreceived();
    foreach (assignment_missing[a]) missing += assignment_missing[a];
    u_ring.read(REG_DROPS, drops);
    u_ring.read(REG_STATUS, status);
    if (int'(drops[15:0]) != seq_gaps)
      fail($sformatf("DROPS reads %0d, the sequence numbers skipped %0d", drops[15:0], seq_gaps));
    if (missing != seq_gaps)
      fail($sformatf("channels miss %0d code periods in pull-in, the sequence numbers skipped %0d", missing, seq_gaps));
    if (!expect_drops && seq_gaps != 0) fail($sformatf("%0d records dropped with the stream open", seq_gaps));
    if (status[7:0] != 8'd0) fail($sformatf("STATUS counts %0d overruns", status[7:0]));
    if (u_ring.requests_waiting() != 0) fail($sformatf("%0d ring requests still waiting", u_ring.requests_waiting()));
    if (u_samples.exhausted) fail("the run outlasted its sample file");
    $display("records: %0d, checked against the reference: %0d, first records at the predicted epoch: %0d, dropped: %0d, cut by reset: %0d",
             received.size(), reference_checked, first_record_exact, seq_gaps, u_stream.cut_count);
  endtask

  // Test runs
  string test_name;
  real   watchdog_ns = 20.0e6;

  `include "alness_trk_tb_runs.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", core_period_ns) && (core_period_ns < 8.3325 || core_period_ns > 8.3335))
      fail($sformatf("clk_core runs at the specification's 8.333 ns, not at the %0.4f ns asked for", core_period_ns));
    watchdog_ns = test_name == "bit_sync" ? 40.0e6 : (test_name == "track" ? 30.0e6 : 15.0e6);
    trace_records = $test$plusargs("trace_records");
    case (test_name)
      "workload":    run_workload();
      "reset_core":  run_reset_core();
      "reset_smp":   run_reset_smp();
      "reset_ring":  run_reset_ring();
      "meas_stall":  run_meas_stall();
      "one_channel": run_one_channel();
      "ring":        run_ring();
      "reassign":    run_reassign();
      "track":       run_track();
      "wipe":        run_wipe();
      "bit_sync":    run_bit_sync();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  initial begin
    #1;
    delay_ps(longint'(watchdog_ns) * 1000);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish();
  end

endmodule
