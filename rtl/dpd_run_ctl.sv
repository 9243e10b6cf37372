module dpd_run_ctl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_fresh,
  input  logic [12:0] update_count,
  input  logic        response_has_data,

  // capture and alignment
  output logic        capture_start,
  input  logic        capture_done,
  input  logic        capture_abort,
  output logic        align_start,
  input  logic        align_done,
  input  logic [10:0] align_delay,

  // training
  output logic        init_start,
  input  logic        init_done,
  output logic        train_start,
  output logic [12:0] train_updates,
  output logic        train_clipped,
  input  logic        train_done,
  input  logic        train_last_set,

  // root clock enables
  output logic        enable_capture,
  output logic        enable_sample,
  output logic        enable_basis,
  output logic        enable_lanes,
  output logic        enable_rotparam,

  // status and run end
  output logic        run_active,
  output logic [2:0]  run_phase,
  output logic        capture_complete,
  output logic        run_done,
  output logic        run_aborted,
  output logic        run_finishing,
  output logic        event_done,
  output logic        event_aborted
);

  localparam logic [12:0] WINDOW_UPDATES = 13'd4092;

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_LAUNCH,
    RUN_CAPTURE,
    RUN_ALIGN,
    RUN_PREPARE,
    RUN_TRAIN,
    RUN_FINISH
  } run_state_t;

  run_state_t state;

  logic fresh;
  logic enable_engine;
  logic captured;
  logic aborted;
  logic init_waiting;

  logic        capture_over;
  logic        finish;
  logic [12:0] window;

  assign capture_over = (captured | aborted) & ~init_waiting;

  // the end waits while a read response is queued or leaving, so a read never mixes two runs
  assign finish = (state == RUN_FINISH) & ~response_has_data;

  // requests wait while a run ends, so that its event is pending before the next response
  assign run_finishing = (state == RUN_FINISH) | run_done | run_aborted;

  assign window = WINDOW_UPDATES - {2'd0, align_delay};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN_IDLE;
    end else begin
      case (state)
        RUN_IDLE: begin
          if (start) begin
            state <= RUN_LAUNCH;
          end
        end
        RUN_LAUNCH: begin
          state <= RUN_CAPTURE;
        end
        RUN_CAPTURE: begin
          if (capture_over) begin
            state <= aborted ? RUN_FINISH : RUN_ALIGN;
          end
        end
        RUN_ALIGN: begin
          if (align_done) begin
            state <= RUN_PREPARE;
          end
        end
        RUN_PREPARE: begin
          state <= RUN_TRAIN;
        end
        RUN_TRAIN: begin
          if (train_done) begin
            state <= RUN_FINISH;
          end
        end
        RUN_FINISH: begin
          if (finish) begin
            state <= RUN_IDLE;
          end
        end
        default: begin
          state <= RUN_IDLE;
        end
      endcase
    end
  end

  // capture progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      captured <= 1'b0;
      aborted <= 1'b0;
      init_waiting <= 1'b0;
    end else if (start) begin
      fresh <= start_fresh;
      captured <= 1'b0;
      aborted <= 1'b0;
      init_waiting <= start_fresh;
    end else if (state == RUN_CAPTURE) begin
      if (capture_abort & ~captured) begin
        aborted <= 1'b1;
      end
      if (capture_done & ~capture_abort & ~aborted) begin
        captured <= 1'b1;
      end
      if (init_done) begin
        init_waiting <= 1'b0;
      end
    end
  end

  assign capture_complete = (state == RUN_CAPTURE) & capture_done & ~capture_abort & ~aborted & ~captured;

  // unit start pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_start <= 1'b0;
      init_start <= 1'b0;
      align_start <= 1'b0;
      train_start <= 1'b0;
    end else begin
      capture_start <= (state == RUN_LAUNCH);
      init_start <= (state == RUN_LAUNCH) & fresh;
      align_start <= (state == RUN_CAPTURE) & capture_over & ~aborted;
      train_start <= (state == RUN_PREPARE);
    end
  end

  // update count clipped to the aligned window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_updates <= '0;
      train_clipped <= 1'b0;
    end else if ((state == RUN_ALIGN) & align_done) begin
      train_updates <= (update_count > window) ? window : update_count;
      train_clipped <= (update_count > window);
    end
  end

  // root clock enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_capture <= 1'b0;
      enable_sample <= 1'b0;
      enable_basis <= 1'b0;
      enable_engine <= 1'b0;
    end else if (start) begin
      enable_capture <= 1'b1;
      enable_sample <= 1'b1;
      enable_engine <= start_fresh;
    end else if (finish) begin
      enable_capture <= 1'b0;
      enable_sample <= 1'b0;
      enable_basis <= 1'b0;
      enable_engine <= 1'b0;
    end else if ((state == RUN_CAPTURE) & (capture_done | capture_abort)) begin
      enable_sample <= 1'b0;
    end else if ((state == RUN_ALIGN) & align_done) begin
      enable_basis <= 1'b1;
      enable_engine <= 1'b1;
    end
  end

  // the lanes and the rotation-parameter unit always run together
  assign enable_lanes = enable_engine;
  assign enable_rotparam = enable_engine;

  assign run_active = (state != RUN_IDLE);

  // results are written the cycle after the end, which keeps the wide write enable off the end condition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_done <= 1'b0;
      run_aborted <= 1'b0;
    end else begin
      run_done <= finish & ~aborted;
      run_aborted <= finish & aborted;
    end
  end

  always_comb begin
    case (state)
      RUN_LAUNCH, RUN_CAPTURE: run_phase = 3'd1;
      RUN_ALIGN, RUN_PREPARE: run_phase = 3'd2;
      RUN_TRAIN: run_phase = train_last_set ? 3'd4 : 3'd3;
      RUN_FINISH: run_phase = aborted ? 3'd1 : 3'd4;
      default: run_phase = 3'd0;
    endcase
  end

  // events take the status after the results are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_done <= 1'b0;
      event_aborted <= 1'b0;
    end else begin
      event_done <= run_done;
      event_aborted <= run_aborted;
    end
  end

endmodule
