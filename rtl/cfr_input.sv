// Carrier input stage

module cfr_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        slot_strobe,

  output logic [2:0]  ph,
  output logic        locked,
  output logic [15:0] slot,
  output logic        smp_tick,
  output logic [63:0] smp_data,
  output logic        smp_mark,
  output logic        flush,
  output logic        strobe_accept,
  output logic        mark_busy,
  output logic        cadence_event,
  output logic        realign_event
);

  // Accept beats and strobes from the fifth edge after the reset input is
  // sampled high, one edge after the rest of the domain leaves reset.
  logic accepting;

  always_ff @(posedge clk) begin
    accepting <= rst_n;
  end

  // Port registers
  logic [63:0] beat_data;
  logic        beat_valid;
  logic        strobe_seen;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !accepting) begin
      beat_valid <= 1'b0;
      strobe_seen <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid;
      strobe_seen <= slot_strobe;
    end
  end

  // Classify the registered beat
  logic produce;
  logic drop;

  assign produce = locked && (ph == 3'd0);
  assign drop = locked && (ph != 3'd0) && beat_valid;

  // Track a run of beats at one new phase, which a missing beat does not break
  logic [2:0] candidate;
  logic [1:0] run;
  logic [2:0] candidate_next;
  logic [1:0] run_next;

  always_comb begin
    candidate_next = candidate;
    run_next = run;
    if (beat_valid && ph == 3'd0) begin
      run_next = 2'd0;
    end else if (beat_valid) begin
      if (ph == candidate && run != 2'd0) begin
        run_next = (run == 2'd3) ? 2'd3 : run + 2'd1;
      end else begin
        candidate_next = ph;
        run_next = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      candidate <= 3'd0;
      run <= 2'd0;
    end else if (locked) begin
      candidate <= candidate_next;
      run <= run_next;
    end
  end

  // Decide lock and realignment from the beat at the pins
  // The decision is taken one cycle ahead of the port register so that flush
  // reaches every unit before the first sample of the new alignment.
  logic realign_armed;
  logic lock_now;
  logic realign_now;

  assign realign_armed = locked && (run_next == 2'd3) && (candidate_next == ph + 3'd1);
  assign lock_now = s_axis_tvalid && accepting && !locked;
  assign realign_now = s_axis_tvalid && realign_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ph <= 3'd0;
      slot <= 16'd0;
      locked <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush <= realign_now;
      if (lock_now || realign_now) begin
        ph <= 3'd0;
        slot <= 16'd0;
        locked <= 1'b1;
      end else if (locked) begin
        ph <= ph + 3'd1;
        if (ph == 3'd7) begin
          slot <= slot + 16'd1;
        end
      end
    end
  end

  assign realign_event = flush;

  // Strobe hold-off
  // Every phase 0 produces a sample, counts for the hold-off and takes a
  // pending strobe. A phase 0 in the cycle of a realigning decision at the pins
  // is flushed in the next cycle, so its sample and mark go no further.
  logic       produce_kept;
  logic       strobe_pending;
  logic [7:0] holdoff_count;
  logic       holdoff_done;
  logic       mark_now;

  assign produce_kept = produce && !realign_now;
  assign holdoff_done = holdoff_count[7];
  assign mark_now = (strobe_seen || strobe_pending) && holdoff_done;
  assign mark_busy = !holdoff_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_pending <= 1'b0;
    end else if (produce) begin
      strobe_pending <= 1'b0;
    end else if (strobe_seen) begin
      strobe_pending <= 1'b1;
    end
  end

  // Count the marked sample itself, so the next mark may fall 128 samples later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_count <= 8'd0;
    end else if (produce) begin
      if (mark_now) begin
        holdoff_count <= 8'd1;
      end else if (!holdoff_done) begin
        holdoff_count <= holdoff_count + 8'd1;
      end
    end
  end

  // Produce the sample, or a zero fill
  always_ff @(posedge clk) begin
    if (produce) begin
      smp_data <= beat_valid ? beat_data : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_tick <= 1'b0;
      smp_mark <= 1'b0;
      cadence_event <= 1'b0;
    end else begin
      smp_tick <= produce_kept;
      smp_mark <= produce_kept && mark_now;
      cadence_event <= (produce && !beat_valid) || drop;
    end
  end

  // Copy the staged settings in the cycle of the marked phase 0, so that the
  // committed set is in place when a flush one cycle later loads it.
  assign strobe_accept = produce && mark_now;

endmodule
