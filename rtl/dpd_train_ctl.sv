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
  input  logic        next_ready,
  input  logic        set_busy,
  input  logic        set_idle,
  input  logic        last_weight,
  output logic        issue_valid,
  output logic [7:0]  issue_slot,
  output logic        issue_init,
  output logic        issue_load,
  output logic        pass_start,
  output logic        pass_prologue,
  output logic        pass_snapshot,
  output logic        pass_last
);

  import dpd_sched_pkg::*;

  localparam int SLOTS = pass_slots(LANES);
  localparam int DRAIN_CYCLES = 12;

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
    FEED,
    DONE
  } state_t;

  state_t      state;
  logic [12:0] updates;
  logic [12:0] pass;
  logic [12:0] snap_count;
  logic [11:0] sample;
  logic        block_busy;
  logic [3:0]  drain;
  logic        counting;
  logic        clear_settle;

  logic        snapshot_next;
  logic        snap_wrap;
  logic        sample_ends_block;

  assign snap_wrap = (cfg_snap_interval != 13'd0) && (snap_count + 13'd1 == cfg_snap_interval);
  assign snapshot_next = (pass == updates) || (pass != 13'd0 && snap_wrap);

  // the next block is needed only if a later sample will be shifted in
  assign sample_ends_block = (sample[8:0] == 9'h1ff) && (13'(sample) + 13'd1 <= updates + 13'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      updates <= '0;
      pass <= '0;
      snap_count <= '0;
      sample <= '0;
      block_busy <= 1'b0;
      drain <= '0;
      clear_settle <= 1'b0;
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
      pass_start <= 1'b0;
      pass_prologue <= 1'b0;
      pass_snapshot <= 1'b0;
      pass_last <= 1'b0;
    end else begin
      init_done <= 1'b0;
      train_done <= 1'b0;
      block_start <= 1'b0;
      shift_clear <= 1'b0;
      shift_valid <= 1'b0;
      desired_request <= 1'b0;
      issue_load <= 1'b0;
      pass_start <= 1'b0;
      if (block_done) block_busy <= 1'b0;

      case (state)
        IDLE: begin
          if (init_start) begin
            state <= INIT_ISSUE;
            issue_valid <= 1'b1;
            issue_init <= 1'b1;
            issue_slot <= '0;
          end else if (train_start) begin
            state <= BLOCK;
            updates <= train_updates;
            pass <= '0;
            snap_count <= '0;
            sample <= '0;
            block_start <= 1'b1;
            block_index <= '0;
            block_busy <= 1'b1;
          end
        end

        INIT_ISSUE: begin
          if (issue_slot == 8'(SLOTS - 1)) begin
            state <= INIT_DRAIN;
            issue_valid <= 1'b0;
            issue_init <= 1'b0;
            drain <= 4'(DRAIN_CYCLES);
          end else begin
            issue_slot <= issue_slot + 8'd1;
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
            if (pass == 13'd0 && sample != 12'd4) state <= SHIFT;
            else state <= WAIT;
          end
        end

        WAIT: begin
          if ((pass == 13'd0 || next_ready) && !(snapshot_next && set_busy) && !clear_settle) begin
            state <= ISSUE;
            issue_valid <= 1'b1;
            issue_slot <= '0;
            issue_load <= 1'b1;
            pass_start <= 1'b1;
            pass_prologue <= pass == 13'd0;
            pass_snapshot <= snapshot_next;
            pass_last <= pass == updates;
            if (pass != 13'd0) snap_count <= snap_wrap ? 13'd0 : snap_count + 13'd1;
            if (pass != updates) begin
              desired_request <= 1'b1;
              desired_index <= 12'(pass + 13'd4);
            end
          end
          clear_settle <= 1'b0;
        end

        ISSUE: begin
          if (issue_slot == 8'(SLOTS - 1)) begin
            issue_valid <= 1'b0;
            if (pass_last) begin
              state <= DONE;
            end else begin
              state <= FEED;
              pass <= pass + 13'd1;
            end
          end else begin
            issue_slot <= issue_slot + 8'd1;
          end
        end

        // regressor of the next pass, cleared for the last
        FEED: begin
          if (pass == updates) begin
            state <= WAIT;
            shift_clear <= 1'b1;
            clear_settle <= 1'b1;
          end else begin
            state <= SHIFT;
          end
        end

        DONE: begin
          if (set_idle && !counting) begin
            state <= IDLE;
            train_done <= 1'b1;
          end
        end

        default: state <= IDLE;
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

endmodule
