module dpd_train_ctl #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] cfg_snap_interval,
  input  logic        init_start,
  output logic        init_done,
  input  logic        train_start,
  input  logic [12:0] train_updates,
  output logic        train_done,
  output logic        train_last_set,
  output logic [31:0] train_cycles,
  output logic        block_start,
  output logic [2:0]  block_index,
  input  logic        block_done,
  output logic        shift_clear,
  output logic        shift_valid,
  output logic [11:0] shift_index,
  input  logic        shift_done,
  output logic        desired_request,
  output logic [11:0] desired_index,
  input  logic        next_final,
  input  logic        next_discard,
  input  logic [19:0] column_ready,
  input  logic        eps_ready,
  input  logic        set_busy,
  input  logic        set_idle,
  input  logic        last_weight,
  output logic        issue_valid,
  output logic [7:0]  issue_slot,
  output logic        issue_init,
  output logic        issue_load,
  output logic        issue_prologue,
  output logic        issue_discard,
  output logic        issue_snapshot,
  output logic        issue_last,
  output logic        pass_start
);

  import dpd_sched_pkg::*;

  localparam int SLOTS = pass_slots(LANES);
  localparam int WEIGHT_START = weight_start(LANES);
  localparam int DRAIN_CYCLES = 12;

  // the lanes copy the regressor six cycles after slot 0 issues, and a clear
  // reaches it one cycle after its request, so the next sample goes in from here
  localparam int FEED_SLOT = 8;

  typedef enum logic [3:0] {
    IDLE,
    INIT_ISSUE,
    INIT_DRAIN,
    BLOCK,
    CLEAR,
    SHIFT,
    SHIFT_WAIT,
    WAIT,
    ISSUE,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    FEED_IDLE,
    FEED_SHIFT,
    FEED_WAIT,
    FEED_SETTLE
  } feed_t;

  state_t      state;
  feed_t       feed;
  logic [12:0] updates;
  logic [12:0] pass;
  logic [12:0] snap_count;
  logic [11:0] sample;
  logic        block_busy;
  logic [3:0]  drain;
  logic        counting;
  logic        feed_ready;
  logic [7:0]  slot_next;

  // the open pass, whose slots are issuing or about to
  logic [12:0] open_pass;
  logic        open_prologue;
  logic        open_discard;
  logic        open_snapshot;
  logic        open_last;

  logic        snapshot_next;
  logic        snap_wrap;
  logic        sample_ends_block;

  assign snap_wrap = (cfg_snap_interval != 13'd0) && (snap_count + 13'd1 == cfg_snap_interval);
  assign snapshot_next = (pass == updates) || (pass != 13'd0 && snap_wrap);

  // the next block is needed only if a later sample will be shifted in
  assign sample_ends_block = (sample[8:0] == 9'h1ff) && (13'(sample) + 13'd1 <= updates + 13'd3);

  // per-column readiness of the slot about to issue

  logic [4:0] next_column;
  logic       next_weight_start;
  logic       column_wait;
  logic       slot_hold;

  assign next_column = slot_column(LANES, slot_next);
  assign next_weight_start = slot_next == 8'(WEIGHT_START);

  always_comb begin
    column_wait = 1'b0;
    for (int j = 1; j <= 20; j++) begin
      if (next_column == 5'(j) && !column_ready[j-1]) column_wait = 1'b1;
    end
  end

  // column 1 brings r1 of the following update, so it waits until this update's eps is formed
  always_comb begin
    slot_hold = 1'b0;
    if (!open_prologue) begin
      if (column_wait) slot_hold = 1'b1;
      if ((next_column == 5'd1 || next_weight_start) && !eps_ready) slot_hold = 1'b1;
    end
    if (next_weight_start && open_snapshot && set_busy) slot_hold = 1'b1;
  end

  // pass start, once the regressor is in place and the discard flag of the update is decided

  logic issuing;
  logic start_ready;
  logic open_now;

  assign issuing = (state == ISSUE) && !slot_hold;
  assign start_ready = feed_ready && (pass == 13'd0 || next_final);
  assign open_now = start_ready && ((state == WAIT) ||
                                    (issuing && slot_next == 8'(SLOTS - 1) && !open_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
      snap_count <= '0;
      open_pass <= '0;
      open_prologue <= 1'b0;
      open_discard <= 1'b0;
      open_snapshot <= 1'b0;
      open_last <= 1'b0;
    end else if (state == IDLE && train_start) begin
      pass <= '0;
      snap_count <= '0;
    end else if (open_now) begin
      pass <= pass + 13'd1;
      if (pass != 13'd0) snap_count <= snap_wrap ? 13'd0 : snap_count + 13'd1;
      open_pass <= pass;
      open_prologue <= pass == 13'd0;
      open_discard <= pass != 13'd0 && next_discard;
      open_snapshot <= snapshot_next;
      open_last <= pass == updates;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      feed <= FEED_IDLE;
      updates <= '0;
      sample <= '0;
      block_busy <= 1'b0;
      drain <= '0;
      feed_ready <= 1'b0;
      slot_next <= '0;
      init_done <= 1'b0;
      train_done <= 1'b0;
      block_start <= 1'b0;
      block_index <= '0;
      shift_clear <= 1'b0;
      shift_valid <= 1'b0;
      shift_index <= '0;
      desired_request <= 1'b0;
      desired_index <= '0;
      issue_valid <= 1'b0;
      issue_slot <= '0;
      issue_init <= 1'b0;
      issue_load <= 1'b0;
      issue_prologue <= 1'b0;
      issue_discard <= 1'b0;
      issue_snapshot <= 1'b0;
      issue_last <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      init_done <= 1'b0;
      train_done <= 1'b0;
      block_start <= 1'b0;
      shift_clear <= 1'b0;
      shift_valid <= 1'b0;
      desired_request <= 1'b0;
      issue_valid <= 1'b0;
      issue_init <= 1'b0;
      issue_load <= 1'b0;
      pass_start <= 1'b0;
      if (block_done) block_busy <= 1'b0;
      if (open_now) begin
        feed_ready <= 1'b0;
        slot_next <= '0;
      end

      case (state)
        IDLE: begin
          if (init_start) begin
            state <= INIT_ISSUE;
            slot_next <= '0;
          end else if (train_start) begin
            state <= BLOCK;
            updates <= train_updates;
            sample <= '0;
            block_start <= 1'b1;
            block_index <= '0;
            block_busy <= 1'b1;
          end
        end

        INIT_ISSUE: begin
          issue_valid <= 1'b1;
          issue_init <= 1'b1;
          issue_slot <= slot_next;
          if (slot_next == 8'(SLOTS - 1)) begin
            state <= INIT_DRAIN;
            drain <= 4'(DRAIN_CYCLES);
          end else begin
            slot_next <= slot_next + 8'd1;
          end
        end

        INIT_DRAIN: begin
          drain <= drain - 4'd1;
          if (drain == 4'd1) begin
            state <= IDLE;
            init_done <= 1'b1;
          end
        end

        BLOCK: begin
          if (!block_busy) begin
            state <= CLEAR;
            shift_clear <= 1'b1;
          end
        end

        CLEAR: begin
          if (updates == 13'd0) begin
            state <= WAIT;
            feed_ready <= 1'b1;
          end else begin
            state <= SHIFT;
          end
        end

        // prologue shifts of samples 0 to 4
        SHIFT: begin
          if (!block_busy) begin
            state <= SHIFT_WAIT;
            shift_valid <= 1'b1;
            shift_index <= sample;
          end
        end

        SHIFT_WAIT: begin
          if (shift_done) begin
            if (sample_ends_block) begin
              block_start <= 1'b1;
              block_index <= sample[11:9] + 3'd1;
              block_busy <= 1'b1;
            end
            sample <= sample + 12'd1;
            if (sample != 12'd4) begin
              state <= SHIFT;
            end else begin
              state <= WAIT;
              feed_ready <= 1'b1;
            end
          end
        end

        WAIT: begin
          if (open_now) state <= ISSUE;
        end

        ISSUE: begin
          if (issuing) begin
            issue_valid <= 1'b1;
            issue_slot <= slot_next;
            issue_load <= slot_next == 8'd0;
            issue_prologue <= open_prologue;
            issue_discard <= open_discard;
            issue_snapshot <= open_snapshot;
            issue_last <= open_last;
            pass_start <= slot_next == 8'd0;
            if (next_weight_start && !open_last) begin
              desired_request <= 1'b1;
              desired_index <= 12'(open_pass + 13'd4);
            end
            if (slot_next == 8'(SLOTS - 1)) begin
              if (open_last) state <= DONE;
              else if (!open_now) state <= WAIT;
            end else begin
              slot_next <= slot_next + 8'd1;
            end
          end
        end

        DONE: begin
          if (set_idle && !counting && eps_ready) begin
            state <= IDLE;
            train_done <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase

      // regressor of the next pass, cleared for the last
      case (feed)
        FEED_IDLE: begin
          if (issuing && slot_next == 8'(FEED_SLOT) && !open_last) begin
            if (pass == updates) begin
              shift_clear <= 1'b1;
              feed <= FEED_SETTLE;
            end else begin
              feed <= FEED_SHIFT;
            end
          end
        end

        FEED_SHIFT: begin
          if (!block_busy) begin
            feed <= FEED_WAIT;
            shift_valid <= 1'b1;
            shift_index <= sample;
          end
        end

        FEED_WAIT: begin
          if (shift_done) begin
            if (sample_ends_block) begin
              block_start <= 1'b1;
              block_index <= sample[11:9] + 3'd1;
              block_busy <= 1'b1;
            end
            sample <= sample + 12'd1;
            feed <= FEED_IDLE;
            feed_ready <= 1'b1;
          end
        end

        FEED_SETTLE: begin
          feed <= FEED_IDLE;
          feed_ready <= 1'b1;
        end

        default: feed <= FEED_IDLE;
      endcase
    end
  end

  // last set still leaving
  assign train_last_set = (state == DONE);

  // training cycles up to the last weight write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      train_cycles <= '0;
    end else if (train_start && state == IDLE) begin
      counting <= 1'b1;
      train_cycles <= '0;
    end else if (counting) begin
      train_cycles <= train_cycles + 32'd1;
      if (last_weight) counting <= 1'b0;
    end
  end

  // ordering of the issue

  logic [7:0] slot_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) slot_previous <= '0;
    else if (issue_valid) slot_previous <= issue_slot;
  end

  // slots of a pass issue in order, and a pass follows only the last slot of the one before
  assert property (@(posedge clk) disable iff (!rst_n)
    issue_valid && !issue_init && issue_slot != 8'd0 |-> issue_slot == slot_previous + 8'd1);
  assert property (@(posedge clk) disable iff (!rst_n)
    pass_start && !issue_prologue |-> slot_previous == 8'(SLOTS - 1));

  // a pass starts only on the discard flag of its own update
  assert property (@(posedge clk) disable iff (!rst_n)
    open_now && pass != 13'd0 |-> next_final);

  // the regressor stays put from the start of a pass until the lanes have copied it
  assert property (@(posedge clk) disable iff (!rst_n)
    (shift_valid || shift_clear) && state == ISSUE |-> slot_next > 8'(FEED_SLOT));

endmodule
