module ref_model_tb;
  import ptf_tb_model::*;

  initial begin
    schedule_t         schedule;
    frame_plan         plan;
    int                pilot_period;
    int                train_phase;
    int                train_length;
    logic [22:0]       seed;
    int                subcarrier;
    int                frames;
    longint unsigned   payload_index;
    logic [127:0]      word;

    // DEFAULTS OF LANE 0
    pilot_period = 0;
    train_phase = 0;
    train_length = 16;
    seed = default_seed(0);
    subcarrier = 0;
    frames = 1;

    // Built alone: verilator --binary -Wno-fatal tb/ptf_tb_model.sv tb/ref_model_tb.sv --top-module ref_model_tb
    void'($value$plusargs("pilot_period=%d", pilot_period));
    void'($value$plusargs("train_phase=%d", train_phase));
    void'($value$plusargs("train_length=%d", train_length));
    void'($value$plusargs("seed=%h", seed));
    void'($value$plusargs("subcarrier=%d", subcarrier));
    void'($value$plusargs("frames=%d", frames));

    schedule.pilot_period = 13'(pilot_period);
    schedule.train_phase = 8'(train_phase);
    schedule.train_length = 5'(train_length);
    schedule.seed = seed;
    plan = new(schedule);

    // EXPANSION
    payload_index = 0;
    for (int frame = 0; frame < frames; frame++) begin
      for (int w = 0; w < FRAME_WORDS; w++) begin
        for (int slot = 0; slot < 16; slot++) begin
          if (plan.inserted[w][slot]) begin
            word[8 * slot +: 8] = plan.pattern_symbol(w, slot);
          end else begin
            word[8 * slot +: 8] = reference_symbol(payload_index, subcarrier);
            payload_index++;
          end
        end
        $display("EXP %0d %0d %032h", frame, w, word);
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
