// Bit synchronisation: finds each channel's data-bit edge from its 1 ms prompt sums
// A dump is worked on where it waits in its lane's queue, then passed to the wipe unit with
// the channel's bit-sync state. Until frequency lock, each pair of consecutive prompts is
// tested (|cross| * 2^LOCK_SHIFT < |dot|) and LOCK_COUNT passes in a row declare lock.
// After lock, a sign change of prompt I between code periods m-1 and m counts in bin
// m mod 20, and bit sync is declared once one bin leads every other by the margin.
module trk_bit_sync
  import trk_pkg::*;
#(
  parameter int LOCK_SHIFT = 2,
  parameter int LOCK_COUNT = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               clk_free,
  input  logic                               gate_open,

  input  logic [15:0]                        config_word,
  input  logic [MAX_CHANNELS-1:0][GEN_W-1:0] gen_table,

  input  logic                               in_valid,
  output logic                               in_ready,
  input  dump_t                              in_data,

  output logic                               out_valid,
  input  logic                               out_ready,
  output dump_t                              out_data,
  output logic                               out_synced,
  output logic [4:0]                         out_edge,

  output logic                               busy
);

  // Channel words, address = channel * 8 + word
  // Words 0 to 4 hold the 20 bins, four 16-bit counts a word, bin 4k + j at [16j+15:16j]
  // of word k. Word 5 holds the state below and word 6 the previous prompt.
  localparam logic [2:0] WORD_STATE  = 3'd5;
  localparam logic [2:0] WORD_PROMPT = 3'd6;

  localparam int STATE_PREV_BIT  = 0;   // previous prompt stored
  localparam int STATE_MS_LSB    = 1;   // [16:1] its code period
  localparam int STATE_COUNT_LSB = 17;  // [20:17] pairs in a row under the lock threshold
  localparam int STATE_LOCK_BIT  = 21;  // frequency lock declared
  localparam int STATE_SYNC_BIT  = 22;  // bit sync declared
  localparam int STATE_EDGE_LSB  = 23;  // [27:23] edge bin

  typedef enum logic [4:0] {
    WAKE,
    CLEAR,
    IDLE,
    DROP,
    READ_STATE,
    READ_PROMPT,
    CAPTURE_STATE,
    CAPTURE_PROMPT,
    EVALUATE,
    MULTIPLY,
    MAGNITUDE,
    LOCK_TEST,
    CLEAR_BINS,
    BIN_READ,
    BIN_WAIT,
    BIN_CAPTURE,
    BIN_WRITE,
    BIN_SCAN,
    DECIDE,
    WRITE_STATE,
    WRITE_PROMPT,
    OUTPUT
  } state_t;

  state_t state;

  // Dump fields
  // The dump stays in its lane until we are done. Channel, generation and code period come
  // a long way and feed most of the logic, so they are registered on the first cycle.
  logic                    first;
  logic [CH_W-1:0]         channel;
  logic [GEN_W-1:0]        gen;
  logic [MS_W-1:0]         ms;
  logic signed [SUM_W-1:0] prompt_i;
  logic signed [SUM_W-1:0] prompt_q;
  logic [4:0]              bin;
  logic                    gen_current;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      first   <= in_data.first;
      channel <= in_data.channel;
      gen     <= in_data.gen;
      ms      <= in_data.ms;
    end
  end

  assign prompt_i    = in_data.p_i;
  assign prompt_q    = in_data.p_q;
  assign gen_current = gen_table[channel] == gen;

  // The bin is registered, since the modulo is deep and ms is loaded at least five cycles
  // before the histogram update reads the bin.
  logic [4:0] bin_next;

  trk_mod20 u_bin (.value(ms), .residue(bin_next));

  always_ff @(posedge clk) begin
    bin <= bin_next;
  end

  // Channel state as read, then as it will be written
  logic [27:0]             state_word;
  logic                    previous_valid;
  logic [MS_W-1:0]         previous_ms;
  logic [3:0]              lock_count;
  logic                    locked;
  logic                    synced;
  logic [4:0]              edge_bin;
  logic signed [SUM_W-1:0] previous_i;
  logic signed [SUM_W-1:0] previous_q;
  logic                    consecutive;
  logic                    wrapped;
  logic                    sign_change;

  assign consecutive = previous_valid & (ms == previous_ms + MS_W'(1));
  assign wrapped     = previous_valid & (ms < previous_ms);
  assign sign_change = previous_i[SUM_W-1] != prompt_i[SUM_W-1];

  // Frequency-lock products
  logic                      multiplier_start;
  logic                      multiplier_busy;
  logic                      multiplier_running;
  logic [1:0]                product_index;
  logic signed [SUM_W-1:0]   factor_a;
  logic signed [SUM_W-1:0]   factor_b;
  logic signed [2*SUM_W-1:0] product;
  logic signed [2*SUM_W:0]   cross_product;
  logic signed [2*SUM_W:0]   dot_product;
  logic [2*SUM_W:0]          cross_magnitude;
  logic [2*SUM_W:0]          dot_magnitude;
  logic                      frequency_close;

  always_comb begin
    case (product_index)
      2'd0:    {factor_a, factor_b} = {previous_i, prompt_q};
      2'd1:    {factor_a, factor_b} = {prompt_i, previous_q};
      2'd2:    {factor_a, factor_b} = {previous_i, prompt_i};
      default: {factor_a, factor_b} = {previous_q, prompt_q};
    endcase
  end

  trk_seq_mul #(.A_W(SUM_W), .B_W(SUM_W)) u_multiplier (
    .clk(clk), .rst_n(rst_n), .start(multiplier_start), .a(factor_a), .b(factor_b),
    .busy(multiplier_busy), .product(product)
  );

  assign multiplier_start = (state == MULTIPLY) & ~multiplier_running;
  // The magnitudes take a cycle of their own ahead of the lock test
  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      cross_magnitude <= cross_product[2*SUM_W] ? -cross_product : cross_product;
      dot_magnitude   <= dot_product[2*SUM_W] ? -dot_product : dot_product;
    end
  end

  assign frequency_close = {cross_magnitude, LOCK_SHIFT'(0)} < {{LOCK_SHIFT{1'b0}}, dot_magnitude};

  // Histogram scan
  logic [2:0]  word_index;
  logic [63:0] bin_word;
  logic [4:0]  scan_index;
  logic [1:0]  scan_lane;
  logic [15:0] lead_count;
  logic [4:0]  lead_bin;
  logic [15:0] second_count;
  logic [15:0] scan_count;
  logic [7:0]  margin;
  logic [7:0]  minimum;
  logic        declare;

  assign margin     = config_word[7:0];
  assign minimum    = config_word[15:8];
  assign scan_count = bin_word[15:0];
  assign declare    = (lead_count >= {8'd0, minimum}) & (lead_count - second_count >= {8'd0, margin});

  // Memory port
  logic [8:0]  clear_addr;
  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic [27:0] new_state_word;
  logic [63:0] new_prompt_word;

  assign new_state_word  = {edge_bin, synced, locked, lock_count, ms, 1'b1};
  assign new_prompt_word = {24'd0, prompt_q, prompt_i};

  // Every write is dropped once the channel's generation has moved on
  always_comb begin
    mem_en    = 1'b0;
    mem_we    = 1'b0;
    mem_addr  = {channel, word_index};
    mem_wdata = '0;
    case (state)
      CLEAR: begin
        mem_en   = 1'b1;
        mem_we   = 1'b1;
        mem_addr = clear_addr;
      end
      READ_STATE: begin
        mem_en   = 1'b1;
        mem_addr = {channel, WORD_STATE};
      end
      READ_PROMPT: begin
        mem_en   = 1'b1;
        mem_addr = {channel, WORD_PROMPT};
      end
      BIN_READ: begin
        mem_en = 1'b1;
      end
      CLEAR_BINS: begin
        mem_en = gen_current;
        mem_we = 1'b1;
      end
      BIN_WRITE: begin
        mem_en    = gen_current;
        mem_we    = 1'b1;
        mem_wdata = bin_word;
      end
      WRITE_STATE: begin
        mem_en    = gen_current;
        mem_we    = 1'b1;
        mem_addr  = {channel, WORD_STATE};
        mem_wdata = {36'd0, new_state_word};
      end
      WRITE_PROMPT: begin
        mem_en    = gen_current;
        mem_we    = 1'b1;
        mem_addr  = {channel, WORD_PROMPT};
        mem_wdata = new_prompt_word;
      end
      default: begin
      end
    endcase
  end

  trk_sram_512x64 u_histogram (
    .clk(clk), .clk_free(clk_free), .gate_open(gate_open),
    .en(mem_en), .we(mem_we), .addr(mem_addr), .wmask('1), .wdata(mem_wdata),
    .rdata(mem_rdata)
  );

  // Handshakes
  // The lane gives up the dump in the same cycle that the wipe unit takes it from us.
  assign out_valid  = state == OUTPUT;
  assign out_data   = in_data;
  assign out_synced = synced;
  assign out_edge   = synced ? edge_bin : 5'd0;
  assign in_ready   = gate_open & (((state == OUTPUT) & out_ready) | (state == DROP));
  assign busy       = state != IDLE;

  // Sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= WAKE;
      clear_addr         <= '0;
      multiplier_running <= 1'b0;
    end else begin
      case (state)
        WAKE: begin
          state <= CLEAR;
        end
        CLEAR: begin
          clear_addr <= clear_addr + 9'd1;
          if (clear_addr == 9'h1FF) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (in_valid) begin
            state <= READ_STATE;
          end
        end
        DROP: begin
          state <= IDLE;
        end
        READ_STATE: begin
          state <= gen_current ? READ_PROMPT : DROP;
        end
        READ_PROMPT: begin
          state <= CAPTURE_STATE;
        end
        CAPTURE_STATE: begin
          state <= CAPTURE_PROMPT;
        end
        CAPTURE_PROMPT: begin
          state <= EVALUATE;
        end
        EVALUATE: begin
          if (synced) begin
            state <= WRITE_STATE;
          end else if (!locked) begin
            state <= consecutive ? MULTIPLY : WRITE_STATE;
          end else if (wrapped) begin
            state <= CLEAR_BINS;
          end else if (consecutive && sign_change) begin
            state <= BIN_READ;
          end else begin
            state <= WRITE_STATE;
          end
        end
        MULTIPLY: begin
          if (!multiplier_running) begin
            multiplier_running <= 1'b1;
          end else if (!multiplier_busy) begin
            multiplier_running <= 1'b0;
            if (product_index == 2'd3) begin
              state <= MAGNITUDE;
            end
          end
        end
        MAGNITUDE: begin
          state <= LOCK_TEST;
        end
        LOCK_TEST: begin
          state <= (frequency_close && lock_count == 4'(LOCK_COUNT - 1)) ? CLEAR_BINS : WRITE_STATE;
        end
        CLEAR_BINS: begin
          if (word_index == 3'd4) begin
            state <= WRITE_STATE;
          end
        end
        BIN_READ: begin
          state <= BIN_WAIT;
        end
        BIN_WAIT: begin
          state <= BIN_CAPTURE;
        end
        BIN_CAPTURE: begin
          state <= (word_index == bin[4:2]) ? BIN_WRITE : BIN_SCAN;
        end
        BIN_WRITE: begin
          state <= BIN_SCAN;
        end
        BIN_SCAN: begin
          if (scan_lane == 2'd3) begin
            state <= (word_index == 3'd4) ? DECIDE : BIN_READ;
          end
        end
        DECIDE: begin
          state <= WRITE_STATE;
        end
        WRITE_STATE: begin
          state <= WRITE_PROMPT;
        end
        WRITE_PROMPT: begin
          state <= OUTPUT;
        end
        OUTPUT: begin
          if (in_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Channel state
  always_ff @(posedge clk) begin
    case (state)
      CAPTURE_STATE: begin
        state_word <= mem_rdata[27:0];
      end
      CAPTURE_PROMPT: begin
        // The first dump of an assignment starts from nothing, whatever the words hold
        if (first) begin
          previous_valid <= 1'b0;
          previous_ms    <= '0;
          lock_count     <= '0;
          locked         <= 1'b0;
          synced         <= 1'b0;
          edge_bin       <= '0;
          previous_i     <= '0;
          previous_q     <= '0;
        end else begin
          previous_valid <= state_word[STATE_PREV_BIT];
          previous_ms    <= state_word[STATE_MS_LSB +: MS_W];
          lock_count     <= state_word[STATE_COUNT_LSB +: 4];
          locked         <= state_word[STATE_LOCK_BIT];
          synced         <= state_word[STATE_SYNC_BIT];
          edge_bin       <= state_word[STATE_EDGE_LSB +: 5];
          previous_i     <= mem_rdata[SUM_W-1:0];
          previous_q     <= mem_rdata[2*SUM_W-1:SUM_W];
        end
      end
      EVALUATE: begin
        // The bins move by 65536 mod 20 = 16 code periods when the period count wraps
        if (synced && wrapped) begin
          edge_bin <= (edge_bin >= 5'd16) ? edge_bin - 5'd16 : edge_bin + 5'd4;
        end
        if (!synced && !locked && !consecutive) begin
          lock_count <= '0;
        end
      end
      LOCK_TEST: begin
        if (!frequency_close) begin
          lock_count <= '0;
        end else if (lock_count == 4'(LOCK_COUNT - 1)) begin
          lock_count <= '0;
          locked     <= 1'b1;
        end else begin
          lock_count <= lock_count + 4'd1;
        end
      end
      DECIDE: begin
        if (declare) begin
          synced   <= 1'b1;
          edge_bin <= lead_bin;
        end
      end
      default: begin
      end
    endcase
  end

  // Lock products
  always_ff @(posedge clk) begin
    if (state == EVALUATE) begin
      product_index <= '0;
      cross_product <= '0;
      dot_product   <= '0;
    end else if (state == MULTIPLY && multiplier_running && !multiplier_busy) begin
      product_index <= product_index + 2'd1;
      case (product_index)
        2'd0:    cross_product <= cross_product + (2*SUM_W+1)'(product);
        2'd1:    cross_product <= cross_product - (2*SUM_W+1)'(product);
        default: dot_product   <= dot_product + (2*SUM_W+1)'(product);
      endcase
    end
  end

  // Histogram words and scan
  always_ff @(posedge clk) begin
    case (state)
      EVALUATE: begin
        word_index   <= '0;
        scan_index   <= '0;
        scan_lane    <= '0;
        lead_count   <= '0;
        lead_bin     <= '0;
        second_count <= '0;
      end
      CLEAR_BINS: begin
        word_index <= word_index + 3'd1;
      end
      BIN_CAPTURE: begin
        bin_word <= mem_rdata;
        // A fixed slice for each lane of the word, because Yosys misreads the variable
        // part-select here and drops the count of bins that are not a multiple of 4.
        if (word_index == bin[4:2]) begin
          for (int j = 0; j < 4; j++) begin
            if (bin[1:0] == 2'(j)) begin
              bin_word[j*16 +: 16] <= mem_rdata[j*16 +: 16] + {15'd0, ~(&mem_rdata[j*16 +: 16])};
            end
          end
        end
      end
      BIN_SCAN: begin
        bin_word   <= {16'd0, bin_word[63:16]};
        scan_index <= scan_index + 5'd1;
        scan_lane  <= scan_lane + 2'd1;
        if (scan_count > lead_count) begin
          lead_count   <= scan_count;
          lead_bin     <= scan_index;
          second_count <= lead_count;
        end else if (scan_count > second_count) begin
          second_count <= scan_count;
        end
        if (scan_lane == 2'd3) begin
          word_index <= word_index + 3'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // Review row S6: after the sweep, a write lands only in the words of the channel whose dump
  // is in hand, and only while the scheduler's table still holds that dump's generation. The
  // dump is read where it waits, not from the registered copies above, so that the check
  // stands apart from the write enable that it checks. It stands last in the module, so that
  // the lines of the logic above, and the names that synthesis derives from them, stay as
  // they were.
  assert property (@(posedge clk) disable iff (!rst_n)
      !(mem_en && mem_we && state != CLEAR) ||
      (mem_addr[8:3] == in_data.channel && gen_table[in_data.channel] == in_data.gen))
    else $error("trk_bit_sync: write to word %0d of channel %0d after its generation moved on",
                mem_addr[2:0], mem_addr[8:3]);

endmodule
