// Pass scheduler: block detection, pass sequencing and the channel-state memory
//
// The ungated part numbers each complete block from the synchronized write pointer and hands
// it to the gated part, which runs the block's twelve passes through the reader. Early in pass
// q every lane has its previous channel written back and channel 12 l + q + 1 prefetched, and
// commands and loop-engine writes share the memory through the same sequencer. A start for an
// idle channel is written at once and stays pending until the prefetch for its block, and is
// dropped as late once that block has gone by without it. A command for a running channel
// waits in the command register for that channel's prefetch.
module trk_scheduler
  import trk_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               gclk,
  input  logic                               rst_n,
  input  logic                               gate_open,

  input  logic [RING_PTR_W-1:0]              smp_wptr_gray,
  input  logic                               smp_reset_req,
  output logic                               smp_reset_ack,
  input  logic                               run_enable,

  output logic                               reader_go_valid,
  input  logic                               reader_go_ready,
  output logic [RING_ADDR_W-1:0]             reader_go_word,
  output logic [3:0]                         reader_go_offset,
  input  logic                               reader_done,

  output logic                               st_load_valid,
  output logic [LANES-1:0]                   st_load_lane,
  output logic [1:0]                         st_load_word,
  output logic [63:0]                        st_load_data,
  output logic [LANES-1:0]                   pf_go,
  output logic [3:0]                         pf_slot,
  output logic [CH_W-1:0]                    pf_channel,
  output logic                               pf_fresh,
  input  logic [LANES-1:0]                   shadow_ready,
  input  logic [LANES-1:0]                   wb_pending,
  output logic [1:0]                         wb_sel,
  input  logic [LANES-1:0][63:0]             wb_data,
  input  logic [LANES-1:0][CH_W-1:0]         wb_channel,
  input  logic [LANES-1:0][GEN_W-1:0]        wb_gen,
  output logic [LANES-1:0]                   wb_done,
  output logic [BLOCK_W-1:0]                 pass_block,

  input  logic                               le_wr_valid,
  output logic                               le_wr_ready,
  input  logic [CH_W-1:0]                    le_wr_channel,
  input  logic [GEN_W-1:0]                   le_wr_gen,
  input  logic [63:0]                        le_wr_data,

  input  logic                               cmd_valid,
  output logic                               cmd_ready,
  input  logic [1:0]                         cmd_op,
  input  logic [CH_W-1:0]                    cmd_channel,
  input  logic [BLOCK_W-1:0]                 cmd_block,
  input  logic [31:0]                        cmd_carr_freq,
  input  logic [31:0]                        cmd_code_freq,
  input  logic [31:0]                        cmd_carr_phase,
  input  logic [31:0]                        cmd_code_frac,
  input  logic [9:0]                         cmd_code_chip,
  input  logic [14:0]                        cmd_config,
  input  logic [24:0]                        cmd_nav,
  output logic [15:0]                        cmd_result,
  output logic                               cmd_full,

  output logic [BLOCK_W-1:0]                 block_number,
  output logic [MAX_CHANNELS-1:0]            active_mask,
  output logic [MAX_CHANNELS-1:0][GEN_W-1:0] gen_table,
  output logic [7:0]                         overrun_count,
  output logic [15:0]                        pass_max,
  output logic [15:0]                        swap_max,
  output logic [15:0]                        wait_max,

  output logic                               req_self,
  output logic                               req_reader,
  output logic [LANES-1:0]                   req_lane
);

  localparam int CHANNELS = CHANNELS_PER_LANE * LANES;
  localparam int LANE_W   = $clog2(LANES);
  localparam logic [3:0] LAST_PASS = 4'(PASSES_PER_BLOCK - 1);

  // The reader shows its first pair this many cycles after the go handshake
  localparam logic [15:0] READER_FIRST_PAIR = 16'd5;

  // Block named by a pending start, in ST_CONFIG bits that only the scheduler reads
  localparam int CF_START_LSB = 46;

  function automatic logic [RING_PTR_W-1:0] gray_to_binary(input logic [RING_PTR_W-1:0] gray);
    logic [RING_PTR_W-1:0] value;
    value[RING_PTR_W-1] = gray[RING_PTR_W-1];
    for (int i = RING_PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // C/A generators, bit i holding stage i + 1
  function automatic logic [9:0] g1_step(input logic [9:0] g);
    return {g[8:0], g[2] ^ g[9]};
  endfunction

  function automatic logic [9:0] g2_step(input logic [9:0] g);
    return {g[8:0], g[1] ^ g[2] ^ g[5] ^ g[7] ^ g[8] ^ g[9]};
  endfunction

  // Ungated: write pointer, reset handshake, block detection

  logic [RING_PTR_W-1:0] wptr;
  logic                  smp_blocked;
  logic                  smp_blocked_q;
  logic                  restart_toggle;
  logic                  tracking;
  logic                  restarted;
  logic [2:0]            settle;
  logic [RING_PTR_W-1:0] next_start;
  logic [3:0]            next_offset;
  logic [RING_PTR_W-1:0] fill;
  logic                  block_complete;
  logic [BLOCK_W-1:0]    block_count;
  // The next block number is kept ready, so that the increment is not behind block_complete
  logic [BLOCK_W-1:0]    block_count_next;
  logic                  ready_toggle;
  logic [RING_PTR_W-1:0] ready_start;
  logic [3:0]            ready_offset;
  logic                  ready_waiting;
  logic                  overrun_flagged;
  logic                  overrun_now;
  logic [RING_PTR_W-1:0] read_fill;
  logic [7:0]            overruns;

  // Gated state read by the ungated part
  logic                  taken_copy;
  logic                  block_active;
  logic                  dropping;
  logic [RING_PTR_W-1:0] block_start;
  logic                  busy_q;

  assign smp_blocked    = smp_reset_req | smp_reset_ack;
  assign fill           = wptr - next_start;
  assign block_complete = tracking && !smp_blocked && (fill >= (next_offset >= 4'd8 ? 10'd257 : 10'd256));
  assign ready_waiting  = (ready_toggle != taken_copy);
  assign read_fill      = wptr - block_start;
  assign overrun_now    = block_active && !dropping && !overrun_flagged && !smp_blocked && (read_fill > 10'd512);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr            <= '0;
      smp_reset_ack   <= 1'b0;
      smp_blocked_q   <= 1'b0;
      restart_toggle  <= 1'b0;
      tracking        <= 1'b0;
      restarted       <= 1'b0;
      settle          <= '0;
      next_start      <= '0;
      next_offset     <= '0;
      block_count     <= '0;
      block_count_next <= BLOCK_W'(1);
      ready_toggle    <= 1'b0;
      ready_start     <= '0;
      ready_offset    <= '0;
      overrun_flagged <= 1'b0;
      overruns        <= '0;
      req_self        <= 1'b0;
    end else begin
      wptr          <= gray_to_binary(smp_wptr_gray);
      smp_reset_ack <= smp_reset_req;
      smp_blocked_q <= smp_blocked;
      req_self      <= ready_waiting | busy_q;

      if (smp_blocked && !smp_blocked_q) begin
        restart_toggle <= ~restart_toggle;
      end

      // Geometry: after a sample-domain restart the first block starts at word 0, unless
      // the ring has already filled past one block while clk_core was held in reset.
      if (smp_blocked) begin
        tracking  <= 1'b0;
        restarted <= 1'b1;
        settle    <= '0;
      end else if (!tracking) begin
        if (settle == 3'd4) begin
          tracking    <= 1'b1;
          restarted   <= 1'b0;
          next_offset <= '0;
          next_start  <= (restarted && wptr < 10'd256) ? '0 : wptr;
        end else begin
          settle <= settle + 3'd1;
        end
      end else if (block_complete) begin
        next_start  <= next_start + ((next_offset == 4'd0) ? 10'd255 : 10'd256);
        next_offset <= next_offset - 4'd4;
        block_count      <= block_count_next;
        block_count_next <= block_count_next + 1'b1;
      end

      // Hand-over
      if (block_complete) begin
        ready_toggle <= ~ready_toggle;
        ready_start  <= next_start;
        ready_offset <= next_offset;
      end

      // Overrun: the writer entered the block being read, or a block was never taken
      if (!block_active) begin
        overrun_flagged <= 1'b0;
      end else if (overrun_now) begin
        overrun_flagged <= 1'b1;
      end
      if ((overrun_now || (block_complete && ready_waiting)) && overruns != 8'hff) begin
        overruns <= overruns + 8'd1;
      end
    end
  end

  assign block_number  = block_count;
  assign overrun_count = overruns;

  // Gated: pass sequencer

  typedef enum logic [2:0] {
    PS_IDLE,
    PS_WAIT,
    PS_WAKE,
    PS_FILL,
    PS_GO,
    PS_RUN,
    PS_SWAP
  } pass_state_t;

  // The prefetch for the next pass starts this many cycles after the go handshake, when
  // every lane has taken its first pair and finished any swap that the pair set off
  localparam logic [5:0] PREFETCH_DELAY = 6'd32;

  pass_state_t         ps_state;
  logic [1:0]          wake_count;
  logic [3:0]          block_offset;
  logic [BLOCK_W-1:0]  block_id;
  logic [3:0]          pass_index;
  logic                from_idle;
  logic [5:0]          prefetch_wait;
  logic                next_batch;
  logic                next_block;
  logic                next_mute;
  logic                end_of_block;
  logic                continue_next;
  logic                restart_seen;
  logic [LANES-1:0]    swapped;
  logic                take_ready;
  logic                run_cond;

  logic                batch_start;
  logic [BLOCK_W-1:0]  batch_block;
  logic [3:0]          batch_pass;
  logic                batch_mute;
  logic                batch_active;
  logic [BLOCK_W-1:0]  cursor_block;
  logic [3:0]          cursor_pass;

  logic [15:0]         cycle_count;
  logic [15:0]         go_time;
  logic [15:0]         done_time;
  logic                have_prev_go;
  logic                measure_wait;
  logic [15:0]         pass_cycles;
  logic [15:0]         swap_cycles;

  // The tables are only as wide as the channels that exist. Bits that only the reset writes
  // come out of synthesis undefined, and an OR over them is then folded to one.
  logic [CHANNELS-1:0]            active_q;
  logic [CHANNELS-1:0]            pending_q;
  logic [CHANNELS-1:0][GEN_W-1:0] gen_q;

  assign take_ready  = ready_waiting && (ps_state == PS_IDLE || ps_state == PS_WAIT);
  assign run_cond    = run_enable && ((|active_q) || (|pending_q));
  assign pass_cycles = cycle_count - go_time;
  assign swap_cycles = cycle_count + READER_FIRST_PAIR - done_time;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ps_state         <= PS_IDLE;
      wake_count       <= '0;
      taken_copy       <= 1'b0;
      block_start      <= '0;
      block_offset     <= '0;
      block_id         <= '0;
      pass_index       <= '0;
      from_idle        <= 1'b0;
      prefetch_wait    <= '0;
      next_batch       <= 1'b0;
      next_block       <= 1'b0;
      next_mute        <= 1'b0;
      end_of_block     <= 1'b0;
      continue_next    <= 1'b0;
      block_active     <= 1'b0;
      dropping         <= 1'b0;
      restart_seen     <= 1'b0;
      swapped          <= '0;
      reader_go_valid  <= 1'b0;
      reader_go_word   <= '0;
      reader_go_offset <= '0;
      batch_start      <= 1'b0;
      batch_block      <= '0;
      batch_pass       <= '0;
      batch_mute       <= 1'b0;
      cursor_block     <= '0;
      cursor_pass      <= '0;
      cycle_count      <= '0;
      go_time          <= '0;
      done_time        <= '0;
      have_prev_go     <= 1'b0;
      measure_wait     <= 1'b0;
      pass_max         <= '0;
      swap_max         <= '0;
      wait_max         <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
      batch_start <= 1'b0;

      // A sample-domain restart drops the rest of the block: its remaining passes run with
      // every channel loaded inactive, so no channel advances over it.
      if (restart_toggle != restart_seen) begin
        restart_seen <= restart_toggle;
        if (block_active) begin
          dropping <= 1'b1;
        end
      end

      case (ps_state)
        PS_IDLE, PS_WAIT: begin
          if (take_ready) begin
            taken_copy   <= ready_toggle;
            block_start  <= ready_start;
            block_offset <= ready_offset;
            block_id     <= block_count - 1'b1;
            if (ps_state == PS_WAIT) begin
              ps_state     <= PS_WAKE;
              wake_count   <= '0;
              from_idle    <= 1'b0;
              pass_index   <= '0;
              block_active <= 1'b1;
              measure_wait <= 1'b1;
              cursor_block <= block_count - 1'b1;
              cursor_pass  <= 4'd1;
            end else if (run_cond) begin
              ps_state     <= PS_WAKE;
              wake_count   <= '0;
              from_idle    <= 1'b1;
              pass_index   <= '0;
              block_active <= 1'b1;
              measure_wait <= 1'b0;
              cursor_block <= block_count - 1'b1;
              cursor_pass  <= '0;
            end
          end
        end

        // Gate requests are up two cycles before anything reaches the lanes or the reader
        PS_WAKE: begin
          wake_count <= wake_count + 2'd1;
          if (wake_count == 2'd2) begin
            if (from_idle) begin
              ps_state     <= PS_FILL;
              batch_start  <= 1'b1;
              batch_block  <= block_id;
              batch_pass   <= '0;
              batch_mute   <= dropping;
              cursor_block <= block_id;
              cursor_pass  <= 4'd1;
            end else begin
              ps_state         <= PS_GO;
              reader_go_valid  <= 1'b1;
              reader_go_word   <= block_start[RING_ADDR_W-1:0];
              reader_go_offset <= block_offset;
            end
          end
        end

        // From idle the lanes swap their shadows in at the first pair of pass 0
        PS_FILL: begin
          if (!batch_start && !batch_active && (&shadow_ready)) begin
            ps_state         <= PS_GO;
            reader_go_valid  <= 1'b1;
            reader_go_word   <= block_start[RING_ADDR_W-1:0];
            reader_go_offset <= block_offset;
          end
        end

        PS_GO: begin
          if (reader_go_ready) begin
            reader_go_valid <= 1'b0;
            ps_state        <= PS_RUN;
            go_time         <= cycle_count;
            have_prev_go    <= 1'b1;
            swapped         <= '0;

            // Figures: pass and swap within a block, wait across blocks
            if (have_prev_go) begin
              if (pass_cycles > pass_max) begin
                pass_max <= pass_cycles;
              end
              if (swap_cycles > swap_max) begin
                swap_max <= swap_cycles;
              end
            end
            if (measure_wait) begin
              measure_wait <= 1'b0;
              if (swap_cycles > wait_max) begin
                wait_max <= swap_cycles;
              end
            end

            // Prefetch for the next pass. After pass 11 it is left out when the run stops,
            // so that the lanes keep their last channels and take the next ones at a first pair.
            prefetch_wait <= PREFETCH_DELAY;
            if (pass_index != LAST_PASS) begin
              next_batch <= 1'b1;
              next_block <= 1'b0;
              next_mute  <= dropping;
            end else begin
              continue_next <= run_cond && !dropping;
              next_batch    <= run_cond && !dropping;
              next_block    <= 1'b1;
              next_mute     <= 1'b0;
            end
          end
        end

        PS_RUN: begin
          if (prefetch_wait != '0) begin
            prefetch_wait <= prefetch_wait - 6'd1;
          end else if (next_batch) begin
            next_batch  <= 1'b0;
            batch_start <= 1'b1;
            batch_mute  <= next_mute;
            if (next_block) begin
              batch_block  <= block_id + 1'b1;
              batch_pass   <= '0;
              cursor_block <= block_id + 1'b1;
              cursor_pass  <= 4'd1;
            end else begin
              batch_block <= block_id;
              batch_pass  <= pass_index + 4'd1;
              if (pass_index == LAST_PASS - 4'd1) begin
                cursor_block <= block_id + 1'b1;
                cursor_pass  <= '0;
              end else begin
                cursor_block <= block_id;
                cursor_pass  <= pass_index + 4'd2;
              end
            end
          end

          // A pass that ends with no prefetched channels leaves the lanes without a swap
          if (reader_done) begin
            done_time <= cycle_count;
            if (pass_index == LAST_PASS) begin
              end_of_block <= 1'b1;
              block_active <= 1'b0;
              dropping     <= 1'b0;
              if (continue_next) begin
                ps_state <= PS_SWAP;
              end else begin
                have_prev_go <= 1'b0;
                ps_state     <= PS_IDLE;
              end
            end else begin
              pass_index   <= pass_index + 4'd1;
              end_of_block <= 1'b0;
              ps_state     <= PS_SWAP;
            end
          end
        end

        // Every lane has swapped once wb_pending rises after the last pair
        PS_SWAP: begin
          swapped <= swapped | wb_pending;
          if (&swapped) begin
            swapped <= '0;
            if (end_of_block) begin
              have_prev_go <= 1'b0;
              ps_state     <= PS_WAIT;
            end else begin
              ps_state         <= PS_GO;
              reader_go_valid  <= 1'b1;
            end
          end
        end

        default: ps_state <= PS_IDLE;
      endcase
    end
  end

  // Gated: state-memory sequencer, commands and loop-engine writes

  typedef enum logic [4:0] {
    ME_IDLE,
    ME_WB_SELECT,
    ME_WB_WORD0,
    ME_WB_CHECK,
    ME_WB_WRITE0,
    ME_WB_WORD1,
    ME_WB_WRITE1,
    ME_WB_DONE,
    ME_PF_CHECK,
    ME_PF_APPLY,
    ME_PF_READ,
    ME_PF_GO,
    ME_LE_CHECK,
    ME_LE_WRITE,
    ME_CMD_CURSOR,
    ME_CMD_DECIDE,
    ME_CMD_WRITE,
    ME_SWEEP_READ,
    ME_SWEEP_CHECK,
    ME_END
  } memory_state_t;

  typedef enum logic {
    HELD_NEW,
    HELD_WAIT
  } held_state_t;

  memory_state_t      me_state;
  logic [2:0]         me_step;
  logic [LANE_W-1:0]  job_lane;
  logic [CH_W-1:0]    job_channel;
  logic [GEN_W-1:0]   job_gen;
  logic               job_fresh;
  logic               job_active;
  logic               wb_ok;
  logic [LANE_W-1:0]  batch_lane;
  logic [LANES-1:0]   wb_served;
  logic [LANES-1:0]   wb_need;
  logic [LANES-1:0]   loaded_active;
  logic [LANES-1:0]   loaded_active_prev;
  logic [LANES-1:0][1:0] lane_tail;

  // State-memory port
  logic               mem_en;
  logic               mem_we;
  logic [7:0]         mem_addr;
  logic               mem_mask_nav;
  logic [63:0]        mem_wmask;
  logic [63:0]        mem_wdata;
  logic [63:0]        mem_rdata;

  // Command register
  logic               cmd_held;
  held_state_t        held_state;
  logic [1:0]         held_op;
  logic [CH_W-1:0]    held_channel;
  logic [3:0]         held_pass;
  logic [BLOCK_W-1:0] held_block;
  logic [31:0]        held_carr_freq;
  logic [31:0]        held_code_freq;
  logic [31:0]        held_carr_phase;
  logic [31:0]        held_code_frac;
  logic [9:0]         held_chip;
  logic [14:0]        held_config;
  logic [24:0]        held_nav;
  logic [9:0]         seek_left;
  logic [9:0]         seek_g1;
  logic [9:0]         seek_g2;
  logic               seek_done;
  logic [BLOCK_W-1:0] held_ahead;
  logic [3:0]         held_cursor_pass;
  logic [7:0]         cmd_count;
  logic [1:0]         cmd_res;
  logic [CH_W-1:0]    cmd_res_channel;

  // Loop-engine write buffer
  logic               le_held;
  logic [CH_W-1:0]    le_channel;
  logic [GEN_W-1:0]   le_gen;
  logic [63:0]        le_data;
  logic               le_ok;

  logic               cmd_take;
  logic               held_is_start;
  logic               held_late;
  logic               held_invalid;
  logic               held_match;
  logic               held_passed;
  logic [GEN_W-1:0]   held_gen_next;
  logic [63:0]        start_word [4];
  logic               pf_due;
  logic               pf_missed;
  logic               pf_act;
  logic [15:0]        pf_age;

  // Sweep of pending starts after a block that the idle engine skipped
  logic               block_skipped;
  logic               sweep_active;
  logic [CH_W-1:0]    sweep_channel;
  logic [15:0]        sweep_block;
  logic [15:0]        sweep_age;
  logic               sweep_late;

  assign wb_need       = wb_pending & ~wb_served;
  assign cmd_ready     = !cmd_held && gate_open;
  assign cmd_full      = cmd_held;
  assign le_wr_ready   = !le_held && gate_open;
  assign cmd_take      = cmd_valid && cmd_ready;
  assign held_is_start = (held_op == CMD_START);
  assign held_gen_next = gen_q[job_channel] + 1'b1;

  // Command checks against the prefetch cursor
  assign held_invalid = (held_channel >= CH_W'(CHANNELS)) || (held_op == 2'd3)
                     || (held_is_start && (held_chip > 10'd1022 || (!held_ahead[BLOCK_W-1] && held_ahead > 32'd1024)));
  assign held_late    = held_is_start && (held_ahead[BLOCK_W-1] || (held_ahead == '0 && held_pass < held_cursor_pass));

  // A waiting start whose prefetch went by unused, and a waiting command due at this prefetch
  assign held_passed = cmd_held && held_state == HELD_WAIT && held_is_start
                    && ($signed(held_block - batch_block) < 0 || (held_block == batch_block && held_pass < batch_pass));
  assign held_match  = cmd_held && held_state == HELD_WAIT && held_channel == job_channel
                    && ((held_is_start && held_block == batch_block) || held_op == CMD_STOP);

  // State words of a start
  assign start_word[ST_PHASE]  = {held_code_frac, held_carr_phase};
  assign start_word[ST_CODE]   = (64'(1) << CD_FIRST_BIT) | {34'd0, held_chip, seek_g2, seek_g1};
  assign start_word[ST_FREQ]   = {held_code_freq, held_carr_freq};
  assign start_word[ST_CONFIG] = {2'd0, held_block[15:0], 1'b0, held_nav[24:16], held_nav[15:0], 1'b0, held_gen_next, held_config};

  // A pending start comes alive at the prefetch for exactly its block. The pending flag is
  // taken from the table and never from the memory, whose contents are arbitrary after
  // power-up and survive a core reset.
  assign pf_age    = batch_block[15:0] - mem_rdata[CF_START_LSB +: 16];
  assign pf_due    = pending_q[job_channel] && (pf_age == 16'd0) && !batch_mute;
  assign pf_missed = pending_q[job_channel] && (pf_age != 16'd0) && !pf_age[15] && !batch_mute;
  assign pf_act    = !batch_mute && (active_q[job_channel] || pf_due);

  // A block that completes while run is clear goes by without prefetches, so every pending
  // start is looked at once and dropped if it named that block or an earlier one
  assign block_skipped = (ps_state == PS_IDLE) && take_ready && !run_cond;
  assign sweep_age     = sweep_block - mem_rdata[CF_START_LSB +: 16];
  assign sweep_late    = $signed(sweep_age) >= 16'sd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      me_state        <= ME_IDLE;
      me_step         <= '0;
      job_lane        <= '0;
      job_channel     <= '0;
      job_gen         <= '0;
      job_fresh       <= 1'b0;
      job_active      <= 1'b0;
      wb_ok           <= 1'b0;
      batch_active    <= 1'b0;
      batch_lane      <= '0;
      wb_served       <= '0;
      loaded_active   <= '0;
      loaded_active_prev <= '0;
      mem_en          <= 1'b0;
      mem_we          <= 1'b0;
      mem_addr        <= '0;
      mem_mask_nav    <= 1'b0;
      mem_wdata       <= '0;
      st_load_valid   <= 1'b0;
      st_load_lane    <= '0;
      st_load_word    <= '0;
      st_load_data    <= '0;
      pf_go           <= '0;
      pf_slot         <= '0;
      pf_channel      <= '0;
      pf_fresh        <= 1'b0;
      wb_sel          <= '0;
      wb_done         <= '0;
      cmd_held        <= 1'b0;
      held_state      <= HELD_NEW;
      held_op         <= '0;
      held_channel    <= '0;
      held_pass       <= '0;
      held_chip       <= '0;
      seek_left       <= '0;
      seek_done       <= 1'b0;
      held_ahead      <= '0;
      held_cursor_pass <= '0;
      cmd_count       <= '0;
      cmd_res         <= '0;
      cmd_res_channel <= '0;
      le_held         <= 1'b0;
      le_channel      <= '0;
      le_gen          <= '0;
      le_ok           <= 1'b0;
      sweep_active    <= 1'b0;
      sweep_channel   <= '0;
      sweep_block     <= '0;
    end else begin
      mem_en        <= 1'b0;
      st_load_valid <= 1'b0;
      pf_go         <= '0;
      wb_done       <= '0;
      wb_served     <= wb_served & wb_pending;

      if (batch_start) begin
        batch_active <= 1'b1;
        batch_lane   <= '0;
      end

      // Command intake and code-generator seek
      if (cmd_take) begin
        cmd_held     <= 1'b1;
        held_state   <= HELD_NEW;
        held_op      <= cmd_op;
        held_channel <= cmd_channel;
        held_pass    <= 4'(cmd_channel % CHANNELS_PER_LANE);
        held_chip    <= cmd_code_chip;
        seek_left    <= cmd_code_chip;
        seek_done    <= 1'b0;
      end else if (cmd_held && !seek_done) begin
        if (seek_left >= 10'd4) begin
          seek_left <= seek_left - 10'd4;
        end else if (seek_left != '0) begin
          seek_left <= seek_left - 10'd1;
        end else begin
          seek_done <= 1'b1;
        end
      end

      // Loop-engine write intake
      if (le_wr_valid && le_wr_ready) begin
        le_held    <= 1'b1;
        le_channel <= le_wr_channel;
        le_gen     <= le_wr_gen;
      end

      case (me_state)
        ME_IDLE: begin
          me_step <= '0;
          if (|wb_need) begin
            me_state <= ME_WB_SELECT;
            for (int l = LANES - 1; l >= 0; l--) begin
              if (wb_need[l]) begin
                job_lane <= LANE_W'(l);
              end
            end
          end else if (batch_active && !batch_start) begin
            me_state    <= ME_PF_CHECK;
            job_lane    <= batch_lane;
            job_channel <= CH_W'(batch_lane * CHANNELS_PER_LANE) + CH_W'(batch_pass);
            job_fresh   <= 1'b0;
          end else if (le_held) begin
            me_state    <= ME_LE_CHECK;
            job_channel <= le_channel;
          end else if (cmd_held && !batch_start
                       && ((held_state == HELD_NEW && (!held_is_start || seek_done))
                           || (held_state == HELD_WAIT && ps_state == PS_IDLE))) begin
            me_state <= ME_CMD_CURSOR;
          end else if (sweep_active) begin
            job_channel   <= sweep_channel;
            sweep_channel <= sweep_channel + 1'b1;
            if (sweep_channel == CH_W'(CHANNELS - 1)) begin
              sweep_active <= 1'b0;
            end
            if (pending_q[sweep_channel]) begin
              me_state <= ME_SWEEP_READ;
            end
          end
        end

        // Write-back of the copy a lane handed back at its swap
        ME_WB_SELECT: begin
          wb_sel   <= 2'd0;
          me_state <= ME_WB_WORD0;
        end

        ME_WB_WORD0: begin
          mem_wdata   <= wb_data[job_lane];
          job_channel <= wb_channel[job_lane];
          job_gen     <= wb_gen[job_lane];
          me_state    <= ME_WB_CHECK;
        end

        ME_WB_CHECK: begin
          wb_ok    <= (job_gen == gen_q[job_channel]) && loaded_active_prev[job_lane];
          me_state <= ME_WB_WRITE0;
        end

        ME_WB_WRITE0: begin
          mem_en    <= wb_ok;
          mem_we    <= 1'b1;
          mem_addr  <= {job_channel, ST_PHASE};
          mem_mask_nav <= 1'b0;
          wb_sel    <= 2'd1;
          me_state  <= ME_WB_WORD1;
        end

        ME_WB_WORD1: begin
          mem_wdata <= wb_data[job_lane];
          me_state  <= ME_WB_WRITE1;
        end

        ME_WB_WRITE1: begin
          mem_en   <= wb_ok;
          mem_we   <= 1'b1;
          mem_addr <= {job_channel, ST_CODE};
          me_state <= ME_WB_DONE;
        end

        ME_WB_DONE: begin
          wb_done[job_lane]   <= 1'b1;
          wb_served[job_lane] <= 1'b1;
          me_state            <= ME_END;
        end

        // Prefetch: apply a waiting command that is due, then read the four words
        ME_PF_CHECK: begin
          if (held_passed) begin
            cmd_held        <= 1'b0;
            cmd_count       <= cmd_count + 8'd1;
            cmd_res         <= RES_LATE;
            cmd_res_channel <= held_channel;
            me_state        <= ME_PF_READ;
          end else if (held_match && held_is_start) begin
            if (seek_done) begin
              me_state <= ME_PF_APPLY;
            end
          end else if (held_match) begin
            cmd_held              <= 1'b0;
            cmd_count             <= cmd_count + 8'd1;
            cmd_res               <= RES_APPLIED;
            cmd_res_channel       <= held_channel;
            me_state              <= ME_PF_READ;
          end else begin
            me_state <= ME_PF_READ;
          end
        end

        ME_PF_APPLY: begin
          mem_en    <= 1'b1;
          mem_we    <= 1'b1;
          mem_addr  <= {job_channel, me_step[1:0]};
          mem_mask_nav <= 1'b0;
          mem_wdata <= start_word[me_step[1:0]];
          if (me_step[1:0] == ST_CONFIG) begin
            mem_wdata[CF_ACTIVE_BIT] <= 1'b1;
            job_fresh              <= 1'b1;
            cmd_held               <= 1'b0;
            cmd_count              <= cmd_count + 8'd1;
            cmd_res                <= RES_APPLIED;
            cmd_res_channel        <= held_channel;
            me_step                <= '0;
            me_state               <= ME_PF_READ;
          end else begin
            me_step <= me_step + 3'd1;
          end
        end

        // Reads of words 3, 0, 1, 2; each returns two cycles after its access
        ME_PF_READ: begin
          me_step <= me_step + 3'd1;
          if (me_step <= 3'd3) begin
            mem_en    <= 1'b1;
            mem_we    <= 1'b0;
            mem_addr  <= {job_channel, me_step[1:0] - 2'd1};
          end

          if (me_step == 3'd3) begin
            st_load_valid <= 1'b1;
            st_load_lane  <= LANES'(1) << job_lane;
            st_load_word  <= ST_CONFIG;
            st_load_data  <= {19'd0, mem_rdata[CF_NAVVALID_LSB +: 9], mem_rdata[CF_NAVBASE_LSB +: 16],
                              pf_act, gen_q[job_channel], mem_rdata[14:0]};
            job_active    <= pf_act;
            loaded_active[job_lane]      <= pf_act;
            loaded_active_prev[job_lane] <= loaded_active[job_lane];
            if (pf_due) begin
              job_fresh <= 1'b1;
            end
            if (pf_missed) begin
              cmd_count       <= cmd_count + 8'd1;
              cmd_res         <= RES_LATE;
              cmd_res_channel <= job_channel;
            end
          end

          if (me_step >= 3'd4) begin
            st_load_valid <= 1'b1;
            st_load_word  <= me_step[1:0];
            st_load_data  <= mem_rdata;
          end

          if (me_step == 3'd6) begin
            me_state <= ME_PF_GO;
          end
        end

        ME_PF_GO: begin
          pf_go[job_lane] <= 1'b1;
          pf_slot         <= batch_pass;
          pf_channel      <= job_channel;
          pf_fresh        <= job_fresh || !job_active;
          if (batch_lane == LANE_W'(LANES - 1)) begin
            batch_active <= 1'b0;
          end else begin
            batch_lane <= batch_lane + 1'b1;
          end
          me_state <= ME_END;
        end

        // Frequency words from the loop engine, dropped when the generation moved on
        ME_LE_CHECK: begin
          le_ok    <= (le_gen == gen_q[job_channel]);
          me_state <= ME_LE_WRITE;
        end

        ME_LE_WRITE: begin
          mem_en    <= le_ok;
          mem_we    <= 1'b1;
          mem_addr  <= {job_channel, ST_FREQ};
          mem_mask_nav <= 1'b0;
          mem_wdata <= le_data;
          le_held   <= 1'b0;
          me_state  <= ME_END;
        end

        // Commands
        ME_CMD_CURSOR: begin
          job_channel <= held_channel;
          if (ps_state == PS_IDLE) begin
            held_ahead       <= held_block - block_count;
            held_cursor_pass <= '0;
          end else begin
            held_ahead       <= held_block - cursor_block;
            held_cursor_pass <= cursor_pass;
          end
          me_state <= ME_CMD_DECIDE;
        end

        ME_CMD_DECIDE: begin
          me_state <= ME_END;
          if (held_invalid || held_late) begin
            cmd_held        <= 1'b0;
            cmd_count       <= cmd_count + 8'd1;
            cmd_res         <= held_invalid ? RES_INVALID : RES_LATE;
            cmd_res_channel <= held_channel;
          end else if (active_q[job_channel] && held_op != CMD_NAV) begin
            // A running channel changes at its own prefetch, unless the engine is idle
            if (held_op == CMD_STOP && ps_state == PS_IDLE) begin
              cmd_held               <= 1'b0;
              cmd_count              <= cmd_count + 8'd1;
              cmd_res                <= RES_APPLIED;
              cmd_res_channel        <= held_channel;
            end else begin
              held_state <= HELD_WAIT;
            end
          end else begin
            me_step    <= '0;
            me_state   <= ME_CMD_WRITE;
          end
        end

        // Immediate writes: a start for an idle channel, a stop of an idle one, nav fields
        ME_CMD_WRITE: begin
          mem_we   <= 1'b1;
          me_step  <= me_step + 3'd1;
          if (held_is_start) begin
            mem_en       <= 1'b1;
            mem_addr     <= {job_channel, me_step[1:0]};
            mem_mask_nav <= 1'b0;
            mem_wdata    <= start_word[me_step[1:0]];
          end else begin
            mem_en       <= (held_op == CMD_NAV);
            mem_addr     <= {job_channel, ST_CONFIG};
            mem_mask_nav <= 1'b1;
            mem_wdata    <= {19'd0, held_nav[24:16], held_nav[15:0], 20'd0};
          end
          if (!held_is_start || me_step[1:0] == ST_CONFIG) begin
            cmd_held        <= 1'b0;
            cmd_count       <= cmd_count + 8'd1;
            cmd_res         <= RES_APPLIED;
            cmd_res_channel <= held_channel;
            me_state        <= ME_END;
          end
        end

        // Pending starts against the skipped block
        ME_SWEEP_READ: begin
          mem_en   <= 1'b1;
          mem_we   <= 1'b0;
          mem_addr <= {job_channel, ST_CONFIG};
          me_step  <= '0;
          me_state <= ME_SWEEP_CHECK;
        end

        ME_SWEEP_CHECK: begin
          me_step <= me_step + 3'd1;
          if (me_step == 3'd2) begin
            if (sweep_late) begin
              cmd_count       <= cmd_count + 8'd1;
              cmd_res         <= RES_LATE;
              cmd_res_channel <= job_channel;
            end
            me_state <= ME_END;
          end
        end

        ME_END: begin
          me_state <= ME_IDLE;
        end

        default: me_state <= ME_IDLE;
      endcase

      if (block_skipped) begin
        sweep_active  <= |pending_q;
        sweep_channel <= '0;
        sweep_block   <= block_count[15:0] - 16'd1;
      end
    end
  end

  // Channel tables, all changed through job_channel
  logic gen_bump;
  logic active_set;
  logic active_clear;
  logic pending_set;
  logic pending_clear;

  always_comb begin
    gen_bump      = 1'b0;
    active_set    = 1'b0;
    active_clear  = 1'b0;
    pending_set   = 1'b0;
    pending_clear = 1'b0;
    case (me_state)
      ME_PF_CHECK: begin
        if (!held_passed && held_match && !held_is_start) begin
          gen_bump     = 1'b1;
          active_clear = 1'b1;
        end
      end
      ME_PF_APPLY: begin
        if (me_step[1:0] == ST_CONFIG) begin
          gen_bump      = 1'b1;
          active_set    = 1'b1;
          pending_clear = 1'b1;
        end
      end
      ME_PF_READ: begin
        if (me_step == 3'd3 && pf_due) begin
          active_set    = 1'b1;
          pending_clear = 1'b1;
        end
        if (me_step == 3'd3 && pf_missed) begin
          pending_clear = 1'b1;
        end
      end
      ME_CMD_DECIDE: begin
        if (!held_invalid && !held_late && active_q[job_channel] && held_op == CMD_STOP && ps_state == PS_IDLE) begin
          gen_bump     = 1'b1;
          active_clear = 1'b1;
        end
      end
      ME_SWEEP_CHECK: begin
        if (me_step == 3'd2 && sweep_late) begin
          pending_clear = 1'b1;
        end
      end
      ME_CMD_WRITE: begin
        if (held_is_start && me_step[1:0] == ST_CONFIG) begin
          gen_bump    = 1'b1;
          pending_set = 1'b1;
        end
        if (held_op == CMD_STOP) begin
          gen_bump      = 1'b1;
          pending_clear = 1'b1;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_q  <= '0;
      pending_q <= '0;
      gen_q     <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (job_channel == CH_W'(c)) begin
          if (gen_bump) begin
            gen_q[c] <= held_gen_next;
          end
          if (active_set) begin
            active_q[c] <= 1'b1;
          end else if (active_clear) begin
            active_q[c] <= 1'b0;
          end
          if (pending_set) begin
            pending_q[c] <= 1'b1;
          end else if (pending_clear) begin
            pending_q[c] <= 1'b0;
          end
        end
      end
    end
  end

  // Command and loop-engine data, kept without reset
  always_ff @(posedge gclk) begin
    if (cmd_take) begin
      held_block      <= cmd_block;
      held_carr_freq  <= cmd_carr_freq;
      held_code_freq  <= cmd_code_freq;
      held_carr_phase <= cmd_carr_phase;
      held_code_frac  <= cmd_code_frac;
      held_config     <= cmd_config;
      held_nav        <= cmd_nav;
      seek_g1         <= '1;
      seek_g2         <= '1;
    end else if (cmd_held && !seek_done) begin
      if (seek_left >= 10'd4) begin
        seek_g1 <= g1_step(g1_step(g1_step(g1_step(seek_g1))));
        seek_g2 <= g2_step(g2_step(g2_step(g2_step(seek_g2))));
      end else if (seek_left != '0) begin
        seek_g1 <= g1_step(seek_g1);
        seek_g2 <= g2_step(seek_g2);
      end
    end

    if (le_wr_valid && le_wr_ready) begin
      le_data <= le_wr_data;
    end
  end

  assign cmd_result  = {cmd_count, cmd_res, cmd_res_channel};
  assign pass_block  = block_id;
  assign active_mask = MAX_CHANNELS'(active_q);
  assign gen_table   = (MAX_CHANNELS * GEN_W)'(gen_q);

  // Channel-state memory

  assign mem_wmask = mem_mask_nav ? {19'd0, 25'h1ffffff, 20'd0} : '1;

  trk_sram_256x64 u_state_ram (
    .clk       (gclk),
    .clk_free  (clk),
    .gate_open (gate_open),
    .en        (mem_en),
    .we        (mem_we),
    .addr      (mem_addr),
    .wmask     (mem_wmask),
    .wdata     (mem_wdata),
    .rdata     (mem_rdata)
  );

  // Gate requests, each straight from a flop

  logic lanes_in_pass;

  assign lanes_in_pass = (ps_state == PS_WAKE) || (ps_state == PS_FILL) || (ps_state == PS_GO)
                      || (ps_state == PS_RUN) || (ps_state == PS_SWAP);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      req_reader <= 1'b0;
      req_lane   <= '0;
      lane_tail  <= '0;
      busy_q     <= 1'b0;
    end else begin
      req_reader <= (ps_state == PS_WAKE) || (ps_state == PS_FILL) || (ps_state == PS_SWAP) || (ps_state == PS_GO);

      for (int l = 0; l < LANES; l++) begin
        if (me_state != ME_IDLE && job_lane == LANE_W'(l)
            && me_state != ME_LE_CHECK && me_state != ME_LE_WRITE
            && me_state != ME_CMD_CURSOR && me_state != ME_CMD_DECIDE && me_state != ME_CMD_WRITE
            && me_state != ME_SWEEP_READ && me_state != ME_SWEEP_CHECK) begin
          lane_tail[l] <= 2'd3;
        end else if (lane_tail[l] != '0) begin
          lane_tail[l] <= lane_tail[l] - 2'd1;
        end
        req_lane[l] <= lanes_in_pass || wb_need[l] || (lane_tail[l] != '0);
      end

      busy_q <= (ps_state != PS_IDLE) || (me_state != ME_IDLE) || cmd_held || le_held
             || batch_start || batch_active || sweep_active || (|wb_need) || (|lane_tail) || (|req_lane);
    end
  end

endmodule
