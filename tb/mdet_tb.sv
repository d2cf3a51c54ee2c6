`timescale 1ns/1ps

module mdet_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_VEC_COUNT = 12'h010;
  localparam logic [11:0] ADDR_LLR_COUNT = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4D44_4554;

  localparam int SETTLE_PCLK = 30;
  localparam int WATCHDOG_CYCLES = 6000;

  // vector period, latency bound and priors refill at eight lanes
  localparam int PERIOD_CYCLES = 225;
  localparam int LATENCY_LIMIT = 323;
  localparam int PRIORS_REFILL_CYCLES = 7;

  localparam int PORT_CHANNEL = 0;
  localparam int PORT_VECTOR = 1;
  localparam int PORT_PRIORS = 2;

  localparam int JOIN_FREE = 0;
  localparam int JOIN_SAME_CYCLE = 1;
  localparam int JOIN_VECTOR_FIRST = 2;
  localparam int JOIN_PRIORS_FIRST = 3;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic ch_valid = 1'b0;
  logic [63:0] ch_data = '0;
  logic vec_valid = 1'b0;
  logic [127:0] vec_data = '0;
  logic pri_valid = 1'b0;
  logic [143:0] pri_data = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire ch_ready;
  wire vec_ready;
  wire pri_ready;
  wire llr_valid;
  wire [143:0] llr_data;
  wire [8:0] llr_tag;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [15:0] scan_out;

  mdet dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .ch_valid   (ch_valid),
    .ch_ready   (ch_ready),
    .ch_data    (ch_data),
    .vec_valid  (vec_valid),
    .vec_ready  (vec_ready),
    .vec_data   (vec_data),
    .pri_valid  (pri_valid),
    .pri_ready  (pri_ready),
    .pri_data   (pri_data),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_tag    (llr_tag),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  string test_name = "workload";
  string case_name = "";
  int gap_percent = 0;
  int seed = 1;
  int mixed_order = 0;
  int stall = 0;
  int max_cycles = 200000;
  real core_period = 1.0;

  // clocks
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // pclk runs 0.06% slow so that its phase sweeps across clk_core during a run
  initial begin
    int phase;
    phase = 1;
    void'($value$plusargs("seed=%d", phase));
    #(2.3 + 0.37 * (phase % 8));
    forever begin
      pclk = ~pclk;
      #5.003;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // case contents
  logic [63:0] channel_word[$];
  int channel_segment[$];
  int channel_vectors_before[$];
  int channel_with_vector[$];
  logic [127:0] vector_word[$];
  int vector_segment[$];
  int vector_partner[$];
  int vector_join[$];
  int vector_with_beat[$];
  logic [143:0] priors_word[$];
  int priors_segment[$];
  int priors_partner[$];
  int priors_join[$];
  logic [8:0] expect_tag[$];
  logic [143:0] expect_data[$];
  byte barrier_kind[$];
  int barrier_count[$];
  int barrier_channel[$];
  int barrier_vectors[$];
  int barrier_priors[$];
  int barrier_expected[$];
  logic [1:0] barrier_errors[$];

  // progress
  bit failed = 0;
  bit checking = 0;
  bit apb_checking = 0;
  bit traffic_on = 0;
  bit traffic_done = 0;
  bit finished = 0;
  int released = 0;
  int channel_sent = 0;
  int vectors_sent = 0;
  int vectors_accepted = 0;
  int priors_sent = 0;
  int expected_seen = 0;
  int last_progress = 0;
  int closed_from = -1;
  int closed_until = -2;
  int reset_rise = -1;
  int expected_by_reset = -1;
  bit llr_quiet = 0;
  logic [1:0] closed_enables = 2'b00;
  int join_go = -1;
  int priors_join_wait = -1;
  int beat_join_go = -1;
  int beat_join_wait = -1;
  int gap_left[3] = '{0, 0, 0};
  bit hold_vector = 0;
  bit hold_channel = 0;
  bit apb_owned = 0;
  bit apb_program_done = 1;
  bit stall_busy = 0;
  int ctrl_writes = 0;

  // detections
  int inflight_cycle[$];
  bit inflight_second[$];
  int vector_accept_cycle[$];
  int held_vector_cycle[$];
  int held_vector_offer[$];
  logic [6:0] held_vector_entry;
  logic [127:0] held_vector_word;
  int held_priors_cycle[$];
  int held_priors_offer[$];
  int busy_since = -1;
  int starts_since_reset = 0;
  int words_since_reset = 0;
  int latency_first = -1;
  int latency_max = 0;
  int previous_start = -1;
  int start_before = -1;
  bit previous_second = 0;
  int second_start = -1;
  int second_start_before = -1;
  int vector_released = -1;
  int priors_released = -1;
  int enables_changed = -1;
  bit history_second[$];
  bit history_parity[$];
  bit history_at_once[$];
  logic [7:0] history_kind[$];
  longint period_sum = 0;
  int period_count = 0;
  int period_max = 0;

  // stimulus coverage
  int detections = 0;
  int core_resets = 0;
  int joins_vector_first = 0;
  int joins_priors_first = 0;
  int joins_same_cycle = 0;
  int priors_over_first_pass = 0;
  int second_back_to_back = 0;
  int probed[3] = '{0, 0, 0};
  int resets_with_word_held = 0;
  int busy_reads = 0;
  int stalls = 0;
  int rewrites_under_held = 0;
  int beats_with_vector = 0;
  int joined_beat_cycle[int];
  int accesses_in_flight = 0;
  int accesses_after_reset = 0;
  int first_pass_triples = 0;
  int probes_taken[3] = '{0, 0, 0};
  int probe_delay[3] = '{0, 0, 0};
  int disabled_resets = 0;
  int resets_in_transfer = 0;
  int earliest_accesses = 0;
  int error_clears_in_reset = 0;
  int pulse_lengths[4] = '{0, 0, 0, 0};
  int pulse_edges[5] = '{0, 0, 0, 0, 0};
  int pulse_words_kept = 0;
  int pulse_words_met = 0;
  int pulse_words_dropped = 0;
  int pulse_apb_resets = 0;

  // entry assembly as the bench sees it
  logic [5:0] beat_tone = '0;
  logic beat_bank = 1'b0;
  int beat_start = -1;

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    failed = 1;
    $finish;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic logic [143:0] noise();
    logic [159:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom, $urandom};
    return bits[143:0];
  endfunction

  // case file

  function automatic void pair_words(input int vector, input int priors, inout int pairs);
    int mode;
    mode = JOIN_FREE;
    if (mixed_order != 0 && vector_segment[vector] == priors_segment[priors])
      mode = pairs % 4;
    vector_partner[vector] = priors;
    vector_join[vector] = mode;
    priors_partner[priors] = vector;
    priors_join[priors] = mode;
    pairs++;
  endfunction

  function automatic void add_barrier(input byte kind, input int count, input logic [1:0] errors);
    barrier_kind.push_back(kind);
    barrier_count.push_back(count);
    barrier_channel.push_back(channel_word.size());
    barrier_vectors.push_back(vector_word.size());
    barrier_priors.push_back(priors_word.size());
    barrier_expected.push_back(expect_tag.size());
    barrier_errors.push_back(errors);
  endfunction

  task automatic read_case();
    string path;
    string line;
    string kind;
    int file;
    int count;
    int pairs;
    logic [143:0] word;
    logic [8:0] tag;
    int unpaired_vectors[$];
    int unpaired_priors[$];
    bit same_cycle;

    path = {"tests/cases/", case_name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    pairs = 0;
    same_cycle = 0;
    while ($fgets(line, file) > 0) begin
      kind = "";
      void'($sscanf(line, "%s", kind));
      if (kind == "C") begin
        void'($sscanf(line, "%s %h", kind, word));
        channel_word.push_back(word[63:0]);
        channel_segment.push_back(barrier_kind.size());
        channel_vectors_before.push_back(vector_word.size());
        channel_with_vector.push_back(same_cycle ? vector_word.size() - 1 : -1);
        if (same_cycle)
          vector_with_beat[vector_word.size() - 1] = channel_word.size() - 1;
        same_cycle = 0;
      end else if (kind == "V") begin
        void'($sscanf(line, "%s %h", kind, word));
        vector_word.push_back(word[127:0]);
        vector_segment.push_back(barrier_kind.size());
        vector_partner.push_back(-1);
        vector_with_beat.push_back(-1);
        vector_join.push_back(JOIN_FREE);
        if (word[104]) begin
          if (unpaired_priors.size() > 0)
            pair_words(vector_word.size() - 1, unpaired_priors.pop_front(), pairs);
          else
            unpaired_vectors.push_back(vector_word.size() - 1);
        end
      end else if (kind == "P") begin
        void'($sscanf(line, "%s %h", kind, word));
        priors_word.push_back(word);
        priors_segment.push_back(barrier_kind.size());
        priors_partner.push_back(-1);
        priors_join.push_back(JOIN_FREE);
        if (unpaired_vectors.size() > 0)
          pair_words(unpaired_vectors.pop_front(), priors_word.size() - 1, pairs);
        else
          unpaired_priors.push_back(priors_word.size() - 1);
      end else if (kind == "E") begin
        if ($sscanf(line, "%s %h %h", kind, tag, word) != 3)
          fail({"bad line in ", path, ": ", line});
        expect_tag.push_back(tag);
        expect_data.push_back(word);
      end else if (kind == "W" || kind == "R" || kind == "X") begin
        if ($sscanf(line, "%s %d", kind, count) != 2)
          fail({"bad line in ", path, ": ", line});
        add_barrier(kind[0], count, 2'b00);
        if (kind != "W") begin
          unpaired_vectors.delete();
          unpaired_priors.delete();
        end
      end else if (kind == "#") begin
        if (contains(line, "same cycle:") && vector_word.size() > 0)
          same_cycle = 1;
        if (contains(line, "expect ERROR"))
          add_barrier("M", 0, {contains(line, "ERROR.MODULATION"), contains(line, "ERROR.FRAMING")});
      end else if (kind != "") begin
        fail({"bad line in ", path, ": ", line});
      end
    end
    $fclose(file);
    if (expect_tag.size() == 0)
      fail({"no expected words in ", path});
  endtask

  // detection bookkeeping

  // the control word reaches the core within 12 pclk cycles of a CTRL write or an APB reset
  function automatic bit enables_steady(input int since);
    return enables_changed < 0 || enables_changed + int'(200.0 / core_period) < since;
  endfunction

  // three first passes of parities 0, 1, 0, each taken one period after the one before, of other tones
  // and modulations
  function automatic void count_triple();
    int last;
    last = history_second.size() - 1;
    if (last < 2)
      return;
    if (history_second[last] || history_second[last - 1] || history_second[last - 2])
      return;
    if (!history_at_once[last] || !history_at_once[last - 1])
      return;
    if (history_parity[last - 2] != 1'b0 || history_parity[last - 1] != 1'b1 || history_parity[last] != 1'b0)
      return;
    for (int i = last - 2; i < last; i++)
      for (int j = i + 1; j <= last; j++)
        if (history_kind[i][7:6] == history_kind[j][7:6] || history_kind[i][5:0] == history_kind[j][5:0])
          return;
    first_pass_triples++;
  endfunction

  function automatic void start_detection(input int offered, input bit second, input logic [127:0] word);
    bit at_once;
    at_once = previous_start >= 0 && offered <= previous_start + 1 && cycle > offered;
    if (at_once) begin
      period_sum += cycle - previous_start;
      period_count++;
      if (cycle - previous_start > period_max)
        period_max = cycle - previous_start;
      if (second && previous_second)
        second_back_to_back++;

      // a completing word offered from the cycle after the last start must wait exactly one period
      if (enables_steady(previous_start) && cycle - previous_start != PERIOD_CYCLES)
        fail($sformatf("completing word offered at once taken %0d cycles after the previous start, the period is %0d",
                       cycle - previous_start, PERIOD_CYCLES));
    end

    history_second.push_back(second);
    history_parity.push_back(starts_since_reset % 2);
    history_at_once.push_back(at_once);
    history_kind.push_back({word[107:106], word[101:96]});
    count_triple();
    if (history_second.size() > 3) begin
      void'(history_second.pop_front());
      void'(history_parity.pop_front());
      void'(history_at_once.pop_front());
      void'(history_kind.pop_front());
    end

    start_before = previous_start;
    previous_start = cycle;
    previous_second = second;
    if (second) begin
      second_start_before = second_start;
      second_start = cycle;
    end
    if (inflight_cycle.size() == 0)
      busy_since = cycle;
    inflight_cycle.push_back(cycle);
    inflight_second.push_back(second);
    starts_since_reset++;
    detections++;
  endfunction

  function automatic void count_join(input int vector_at, input int priors_at);
    if (vector_at < priors_at)
      joins_vector_first++;
    else if (priors_at < vector_at)
      joins_priors_first++;
    else
      joins_same_cycle++;
  endfunction

  function automatic void vector_taken(input logic [127:0] word, input int offered);
    int priors_at;
    int priors_offer;
    llr_quiet = 0;
    if (!word[104]) begin
      if (held_priors_cycle.size() > 0)
        priors_over_first_pass++;
      start_detection(offered, 0, word);
    end else if (held_priors_cycle.size() > 0) begin
      priors_at = held_priors_cycle.pop_front();
      priors_offer = held_priors_offer.pop_front();
      if (priors_at < cycle)
        priors_released = cycle;
      count_join(cycle, priors_at);
      start_detection(offered > priors_offer ? offered : priors_offer, 1, word);
    end else begin
      held_vector_cycle.push_back(cycle);
      held_vector_offer.push_back(offered);
      held_vector_entry = {word[105], word[101:96]};
      held_vector_word = word;
    end
  endfunction

  // joined beats, and rewrites of a held vector's entry from the cycle after it
  function automatic void beat_taken(input logic [63:0] word, input int index);
    if (index >= 0 && channel_with_vector[index] >= 0)
      joined_beat_cycle[index] = cycle;
    case (word[57:56])
      2'd0: begin
        beat_tone = word[63:58];
        beat_start = cycle;
      end
      2'd1: beat_bank = word[58];
      2'd3: begin
        if (held_vector_cycle.size() > 0 && held_vector_entry == {beat_bank, beat_tone} &&
            beat_start == held_vector_cycle[0] + 1)
          rewrites_under_held++;
      end
      default: ;
    endcase
  endfunction

  function automatic void priors_taken(input int offered);
    int vector_at;
    int vector_offer;
    if (held_vector_cycle.size() > 0) begin
      vector_at = held_vector_cycle.pop_front();
      vector_offer = held_vector_offer.pop_front();
      if (vector_at < cycle)
        vector_released = cycle;
      count_join(vector_at, cycle);
      start_detection(offered > vector_offer ? offered : vector_offer, 1, held_vector_word);
    end else begin
      held_priors_cycle.push_back(cycle);
      held_priors_offer.push_back(offered);
    end
  endfunction

  function automatic void discard_detections();
    inflight_cycle.delete();
    inflight_second.delete();
    held_vector_cycle.delete();
    held_vector_offer.delete();
    held_priors_cycle.delete();
    held_priors_offer.delete();
    busy_since = -1;
    previous_start = -1;
    start_before = -1;
    second_start = -1;
    second_start_before = -1;
    vector_released = -1;
    priors_released = -1;
    history_second.delete();
    history_parity.delete();
    history_at_once.delete();
    history_kind.delete();
    starts_since_reset = 0;
    words_since_reset = 0;
    hold_vector = 0;
    hold_channel = 0;
  endfunction

  // a ready set by the fourth edge after rst_core_n rises gives the first transfer at the fifth, and vec_ready
  // follows one edge later
  function automatic int closed_end(input int port);
    return port == PORT_VECTOR ? closed_until + 1 : closed_until;
  endfunction

  function automatic bit in_reset_window(input int port);
    return cycle >= closed_from && cycle <= closed_end(port);
  endfunction

  // a value seen at a falling edge was set by the rising edge before it, and a transfer seen there happens at the next
  function automatic string reset_edges(input int ahead);
    if (rst_core_n === 1'b1 && reset_rise >= 0)
      return $sformatf("edge %0d after rst_core_n rose", cycle + ahead - reset_rise);
    return $sformatf("edge %0d after rst_core_n fell", cycle + ahead - closed_from + 3);
  endfunction

  function automatic void receive_word();
    int latency;
    int index;
    index = expected_seen;
    if (llr_quiet)
      fail("LLR word after a core reset and before any new vector");
    else if (index >= expect_tag.size())
      fail($sformatf("extra LLR word, tag %03x", llr_tag));
    else if (llr_tag !== expect_tag[index] || llr_data !== expect_data[index])
      fail($sformatf("LLR word %0d: expected tag %03x data %036x, got tag %03x data %036x",
                     index, expect_tag[index], expect_data[index], llr_tag, llr_data));
    else if (inflight_cycle.size() == 0)
      fail($sformatf("LLR word %0d without a started detection", index));
    if (failed)
      return;
    latency = cycle - inflight_cycle.pop_front();
    void'(inflight_second.pop_front());
    if (inflight_cycle.size() == 0)
      busy_since = -1;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d of LLR word %0d above the limit of %0d cycles", latency, index, LATENCY_LIMIT));
    else if (latency_first < 0)
      latency_first = latency;
    else if (latency != latency_first)
      fail($sformatf("latency %0d of LLR word %0d differs from the first one, %0d", latency, index, latency_first));
    if (latency > latency_max)
      latency_max = latency;
    expected_seen++;
    words_since_reset++;
    last_progress = cycle;
  endfunction

  // output checks and watchdog
  always @(negedge clk_core) begin
    if (checking && !finished) begin
      if ($isunknown({ch_ready, vec_ready, pri_ready, llr_valid}))
        fail("unknown value on a ready or on llr_valid");
      if (in_reset_window(PORT_CHANNEL) && (ch_ready || pri_ready || llr_valid))
        fail({"ch_ready, pri_ready or llr_valid high at ", reset_edges(0), ", before the fourth edge after the rise"});
      if (in_reset_window(PORT_VECTOR) && vec_ready)
        fail({"vec_ready high at ", reset_edges(0), ", before the fifth edge after the rise"});
      if (closed_enables[0] && (vec_ready || pri_ready))
        fail({"vec_ready or pri_ready high with CTRL.VEC_EN at 0 across a core reset alone, at ", reset_edges(0)});
      if (closed_enables[1] && ch_ready)
        fail({"ch_ready high with CTRL.CH_EN at 0 across a core reset alone, at ", reset_edges(0)});
      if (hold_vector && (vec_ready || pri_ready))
        fail("vec_ready or pri_ready high with CTRL.VEC_EN = 0");
      if (hold_channel && ch_ready)
        fail("ch_ready high with CTRL.CH_EN = 0");
      if (llr_valid)
        receive_word();
    end
    if (traffic_on && !finished && cycle - last_progress > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no progress, sent C %0d/%0d V %0d/%0d P %0d/%0d, received E %0d/%0d, barrier %0d/%0d",
                     channel_sent, channel_word.size(), vectors_sent, vector_word.size(), priors_sent,
                     priors_word.size(), expected_seen, expect_tag.size(), released, barrier_kind.size()));
    if (cycle > max_cycles)
      fail("watchdog: run too long");
  end

  always @(negedge pclk) begin
    if (apb_checking && !finished && $isunknown({pready, pslverr}))
      fail("unknown value on pready or pslverr");
  end

  // acceptance rule at the readies
  function automatic void check_acceptance();
    int last;
    int last_second;
    bit vector_waits;
    bit priors_waits;
    bit early;
    last = previous_start == cycle ? start_before : previous_start;
    last_second = second_start == cycle ? second_start_before : second_start;
    vector_waits = (held_vector_cycle.size() > 0 && held_vector_cycle[0] < cycle) || vector_released == cycle;
    priors_waits = (held_priors_cycle.size() > 0 && held_priors_cycle[0] < cycle) || priors_released == cycle;
    early = last >= 0 && cycle - last < PERIOD_CYCLES;
    if (vec_ready && vector_waits)
      fail("vec_ready high while a second-pass vector waits for its priors");
    else if (vec_ready && early)
      fail($sformatf("vec_ready high %0d cycles after the last start, the period is %0d", cycle - last, PERIOD_CYCLES));
    else if (pri_ready && priors_waits)
      fail("pri_ready high while a priors word is held");
    else if (pri_ready && vector_waits && early)
      fail($sformatf("pri_ready high with a second-pass vector held, %0d cycles after the last start", cycle - last));
    else if (pri_ready && last_second >= 0 && cycle - last_second < PRIORS_REFILL_CYCLES)
      fail($sformatf("pri_ready high %0d cycles after a second pass started", cycle - last_second));
  endfunction

  // judged a quarter period after the falling edge, once the drivers have booked this cycle's transfers
  always @(negedge clk_core) begin
    #(core_period / 4.0);
    if (checking && !finished)
      check_acceptance();
  end

  // west ports

  function automatic bit gap_now(input int port);
    if (gap_percent == 0)
      return 0;
    if (gap_left[port] > 0) begin
      gap_left[port]--;
      return 1;
    end
    if ($urandom_range(99) < gap_percent) begin
      gap_left[port] = $urandom_range(5);
      return 1;
    end
    return 0;
  endfunction

  function automatic void drive(input int port, input bit valid, input logic [143:0] word);
    case (port)
      PORT_CHANNEL: begin
        ch_valid = valid;
        ch_data = word[63:0];
      end
      PORT_VECTOR: begin
        vec_valid = valid;
        vec_data = word[127:0];
      end
      default: begin
        pri_valid = valid;
        pri_data = word;
      end
    endcase
  endfunction

  function automatic bit ready_of(input int port);
    case (port)
      PORT_CHANNEL: return ch_ready;
      PORT_VECTOR: return vec_ready;
      default: return pri_ready;
    endcase
  endfunction

  // called at a clk_core negedge, where valid and ready are stable until the next posedge, so a
  // transfer decided here happens at that edge and is stamped with the current cycle
  task automatic send_word(input int port, input logic [143:0] word, input bit steady, input int index,
                           output int offered);
    bit taken;
    bit window;
    offered = -1;
    taken = 0;
    while (!taken) begin
      window = cycle >= closed_from && cycle <= closed_end(port) + 1;
      if (!steady && !window && gap_now(port)) begin
        drive(port, 0, gap_percent > 0 ? noise() : word);
        offered = -1;
      end else begin
        drive(port, 1, word);
        if (offered < 0)
          offered = cycle;
        if (cycle == closed_end(port))
          probed[port]++;
        taken = ready_of(port);
        if (taken && in_reset_window(port))
          fail($sformatf("port %0d accepted a word at %s", port, reset_edges(1)));
        if (taken && closed_enables[port == PORT_CHANNEL])
          fail($sformatf("port %0d accepted a word with its enable at 0 across a core reset alone, at %s",
                         port, reset_edges(1)));

        // a word offered from inside a core reset, so in the first cycle after it
        if (taken && closed_until >= 0 && offered <= closed_end(port) && cycle > closed_end(port)) begin
          probes_taken[port]++;
          if (cycle - closed_end(port) > probe_delay[port])
            probe_delay[port] = cycle - closed_end(port);
        end
      end
      if (taken) begin
        if (port == PORT_CHANNEL)
          beat_taken(word[63:0], index);
        if (port == PORT_VECTOR) begin
          if (index >= 0) begin
            vectors_accepted++;
            vector_accept_cycle.push_back(cycle);
          end
          vector_taken(word[127:0], offered);
        end
        if (port == PORT_PRIORS)
          priors_taken(offered);
        last_progress = cycle;
      end
      @(negedge clk_core);
    end
    drive(port, 0, word);
  endtask

  initial begin : channel_driver
    int offered;
    int vectors_ahead;
    bit together;
    wait (traffic_on);
    @(negedge clk_core);
    for (int i = 0; i < channel_word.size(); i++) begin
      together = channel_with_vector[i] >= 0;
      vectors_ahead = together ? channel_with_vector[i] : channel_vectors_before[i];

      // a beat after a vector in the case is offered from the cycle after that vector is accepted, the
      // earliest that the interface allows for a rewrite of the entry which the vector reads
      while (released < channel_segment[i] || vectors_accepted < vectors_ahead ||
             (vectors_ahead > 0 && cycle <= vector_accept_cycle[vectors_ahead - 1]))
        @(negedge clk_core);
      if (together) begin
        beat_join_wait = i;
        wait (beat_join_go == i);
        beat_join_wait = -1;
      end
      send_word(PORT_CHANNEL, {80'b0, channel_word[i]}, together, i, offered);
      channel_sent++;
    end
  end

  initial begin : vector_driver
    int offered;
    int partner;
    bit together;
    wait (traffic_on);
    @(negedge clk_core);
    for (int i = 0; i < vector_word.size(); i++) begin
      partner = vector_partner[i];
      together = 0;
      while (released < vector_segment[i])
        @(negedge clk_core);
      if (partner >= 0 && vector_join[i] == JOIN_PRIORS_FIRST) begin
        while (priors_sent <= partner)
          @(negedge clk_core);
        repeat ($urandom_range(12, 1)) @(negedge clk_core);
      end
      if (partner >= 0 && vector_join[i] == JOIN_SAME_CYCLE) begin
        while (!(priors_sent == partner && priors_join_wait == partner && vec_ready && pri_ready))
          @(negedge clk_core);
        join_go = partner;
        together = 1;
      end

      // a beat marked for the same cycle is offered with this vector, when both ports are ready
      if (vector_with_beat[i] >= 0) begin
        while (!(beat_join_wait == vector_with_beat[i] && vec_ready && ch_ready))
          @(negedge clk_core);
        beat_join_go = vector_with_beat[i];
        together = 1;
      end
      send_word(PORT_VECTOR, {16'b0, vector_word[i]}, together, i, offered);
      vectors_sent++;
    end
  end

  initial begin : priors_driver
    int offered;
    int partner;
    bit together;
    wait (traffic_on);
    @(negedge clk_core);
    for (int i = 0; i < priors_word.size(); i++) begin
      partner = priors_partner[i];
      together = 0;
      while (released < priors_segment[i])
        @(negedge clk_core);
      if (partner >= 0 && priors_join[i] == JOIN_VECTOR_FIRST) begin
        while (vectors_sent <= partner)
          @(negedge clk_core);
        repeat ($urandom_range(12, 1)) @(negedge clk_core);
      end
      if (partner >= 0 && priors_join[i] == JOIN_SAME_CYCLE) begin
        priors_join_wait = i;
        wait (join_go == i);
        priors_join_wait = -1;
        together = 1;
      end
      send_word(PORT_PRIORS, priors_word[i], together, i, offered);
      priors_sent++;
    end
  end

  // core reset

  // called at a clk_core negedge. the reset acts at the third edge after the pin falls, so words taken and LLR words
  // sampled up to that edge still count, and the detections are dropped only then
  task automatic core_reset(input int cycles, input int release_segment);
    if (held_vector_cycle.size() + held_priors_cycle.size() > 0)
      resets_with_word_held++;

    // the context goes to mdet_output in cycles 10 to 20 after the completing word
    if (inflight_cycle.size() > 0 && cycle + 2 - previous_start >= 10 && cycle + 2 - previous_start <= 20)
      resets_in_transfer++;
    rst_core_n = 0;
    closed_from = cycle + 3;
    closed_until = cycle + cycles + 3;
    core_resets++;
    for (int i = 0; i <= cycles + 3; i++) begin
      if (i == 3) begin
        if (expected_by_reset >= 0 && expected_seen < expected_by_reset)
          fail($sformatf("LLR word %0d not received by the third edge after a mid-traffic reset", expected_seen));
        expected_by_reset = -1;
        discard_detections();
        llr_quiet = 1;
        if (release_segment >= 0)
          released = release_segment;
      end
      if (i == cycles) begin
        rst_core_n = 1;
        reset_rise = cycle;
      end
      @(negedge clk_core);
    end
    last_progress = cycle;
  endtask

  // core reset pulses

  // rst_core_n falls and rises at random points of a cycle, low across 1 to 3 rising edges. a synchronizer takes
  // a change close to an edge at that edge or at the next one, so the reset acts at the third or the fourth edge
  // after the fall, and a pulse across one edge may not act at all. ch_ready, enabled and idle, shows which, and
  // vec_ready, pri_ready and llr_valid must be low at that edge too
  task automatic pulse_acts(input int fall, input int edges);
    foreach (inflight_cycle[i])
      if (inflight_cycle[i] + latency_first < cycle)
        fail($sformatf("LLR word due at edge %0d after rst_core_n fell not received before the reset acted at edge %0d",
                       inflight_cycle[i] + latency_first - fall, cycle - fall));
    pulse_words_dropped += inflight_cycle.size();
    repeat (inflight_cycle.size()) begin
      expect_tag.delete(expected_seen);
      expect_data.delete(expected_seen);
    end
    closed_from = cycle;
    closed_until = fall + edges + 3;
    core_resets++;
    discard_detections();
    llr_quiet = 1;
  endtask

  // a point of the cycle after a rising edge, in the last quarter before the next edge for every other pulse
  function automatic real pulse_phase();
    return core_period * ($urandom_range(1) ? $urandom_range(980, 760) : $urandom_range(980, 20)) / 1000.0;
  endfunction

  // falls after the rising edge that ends cycle `after`; reset_edge is 0 when the pulse did not act
  task automatic reset_pulse(input int after, input int edges, output int reset_edge);
    int fall;
    int acted;
    while (cycle < after - 1)
      @(negedge clk_core);
    @(posedge clk_core);
    #(pulse_phase());
    rst_core_n = 0;
    fall = cycle;
    acted = 0;
    fork
      begin
        repeat (edges) @(posedge clk_core);
        #(pulse_phase());
        rst_core_n = 1;
        reset_rise = cycle;
      end
      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
        do
          @(negedge clk_core);
        while (cycle < fall + edge_count);
        if (edge_count <= 2 && !ch_ready)
          fail($sformatf("ch_ready low at edge %0d after rst_core_n fell, before a reset can act", edge_count));
        if (acted == 0 && edge_count >= 3 && !ch_ready) begin
          acted = edge_count;
          pulse_acts(fall, edges);
          if (vec_ready || pri_ready || llr_valid)
            fail($sformatf("ch_ready falls at edge %0d after rst_core_n fell, with vec_ready %b, pri_ready %b, llr_valid %b",
                           edge_count, vec_ready, pri_ready, llr_valid));
        end
      end
    join
    if (acted == 0 && edges > 1)
      fail($sformatf("a core reset across %0d edges did not act by the fourth edge after the fall", edges));
    reset_edge = acted;
    last_progress = cycle;
  endtask

  // one detection of the case, and a pulse that meets its LLR word, or falls anywhere in its flight, or none
  task automatic pulse_trial(input int index);
    int offered;
    int partner;
    int start;
    int due;
    int after;
    int edges;
    int reset_edge;
    partner = vector_partner[index];
    fork
      send_word(PORT_VECTOR, {16'b0, vector_word[index]}, 1, index, offered);
      if (partner >= 0)
        send_word(PORT_PRIORS, priors_word[partner], 1, partner, offered);
    join
    vectors_sent++;
    if (partner >= 0)
      priors_sent++;
    if (inflight_cycle.size() != 1)
      fail("no detection in flight after its words were taken");
    start = inflight_cycle[0];

    // an apb reset somewhere in the detection
    if ($urandom_range(3) == 0)
      fork
        begin
          repeat ($urandom_range(250, 1)) @(negedge clk_core);
          apb_lock();
          @(negedge pclk);
          apb_reset($urandom_range(8, 4), 0, 0, 32'h0);
          apb_unlock();
          pulse_apb_resets++;
        end
      join_none

    // the first word gives the latency
    if (latency_first < 0) begin
      while (inflight_cycle.size() > 0)
        @(negedge clk_core);
      return;
    end
    due = start + latency_first;

    edges = $urandom_range(3, 1);
    case ($urandom_range(5))
      0: after = -1;
      1, 2, 3: after = due - $urandom_range(4, 2);
      default: after = start + $urandom_range(latency_first - 6, 1);
    endcase
    if (after >= 0) begin
      pulse_lengths[edges]++;
      reset_pulse(after, edges, reset_edge);
      pulse_edges[reset_edge]++;
      if (due - after >= 2 && due - after <= 4) begin
        if (reset_edge == 0 || due < after + reset_edge)
          pulse_words_kept++;
        else
          pulse_words_met++;
      end
    end

    // the word arrives at its edge unless the reset dropped it
    while (cycle <= due + 6)
      @(negedge clk_core);
    if (inflight_cycle.size() > 0)
      fail($sformatf("LLR word of the detection started at cycle %0d not received at cycle %0d", start, due));
  endtask

  // the case's detections one at a time, in four rounds, each LLR word expected again in every round
  task automatic pulse_run();
    int offered;
    int words;
    words = expect_tag.size();
    for (int round = 1; round < 4; round++)
      for (int i = 0; i < words; i++) begin
        expect_tag.push_back(expect_tag[i]);
        expect_data.push_back(expect_data[i]);
      end

    for (int i = 0; i < channel_word.size(); i++) begin
      send_word(PORT_CHANNEL, {80'b0, channel_word[i]}, 1, i, offered);
      channel_sent++;
    end
    repeat (10) @(negedge clk_core);

    for (int round = 0; round < 4; round++)
      for (int i = 0; i < vector_word.size(); i++)
        pulse_trial(i);
    if (expected_seen != expect_tag.size())
      fail($sformatf("%0d LLR words received, %0d expected", expected_seen, expect_tag.size()));
  endtask

  // apb

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic apb_lock();
    while (apb_owned)
      @(negedge pclk);
    apb_owned = 1;
  endtask

  task automatic apb_unlock();
    apb_owned = 0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;

    @(negedge pclk);
    penable = 1;
    #1.0;
    waited = 0;
    while (pready !== 1'b1 && waited < 16) begin
      @(negedge pclk);
      #1.0;
      waited++;
    end
    if (waited != 0)
      fail($sformatf("APB access to %03x not completed in its first access cycle", address));
    read_data = prdata;
    error = pslverr;
    if ($isunknown(error) || (!write && $isunknown(read_data)))
      fail($sformatf("unknown prdata or pslverr at address %03x", address));

    @(negedge pclk);
    psel = 0;
    penable = 0;
    last_progress = cycle;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(0, address, 32'b0, value, error);
    if (error)
      fail($sformatf("pslverr on a read of mapped address %03x", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    apb_access(1, address, value, unused, error);
    if (error)
      fail($sformatf("pslverr on a write of mapped address %03x", address));
    if (address == ADDR_CTRL) begin
      ctrl_writes++;
      enables_changed = cycle;
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] read_value;
    apb_read(address, read_value);
    if ((read_value & mask) !== (value & mask))
      fail($sformatf("%s: read %08x at %03x, expected %08x under mask %08x", what, read_value, address, value, mask));
  endtask

  task automatic expect_unmapped(input bit write, input logic [11:0] address);
    logic [31:0] read_value;
    logic error;
    apb_access(write, address, 32'hFFFF_FFFF, read_value, error);
    if (!error)
      fail($sformatf("no pslverr at unmapped address %03x", address));
    if (!write && read_value !== 32'b0)
      fail($sformatf("unmapped address %03x read %08x", address, read_value));
  endtask

  // called at a pclk negedge. the synchronized reset ends at the second edge after release, and the earliest access
  // has its setup phase sampled at that edge, one cycle ahead of the later one
  task automatic apb_reset(input int cycles, input bit earliest, input bit first_write, input logic [31:0] first_value);
    presetn = 0;
    ctrl_writes = 0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge pclk);
      if (i >= 2 && (prdata !== 32'b0 || pslverr !== 1'b0))
        fail("prdata or pslverr not zero during an APB reset");
    end
    presetn = 1;
    enables_changed = cycle;
    if (earliest)
      earliest_accesses++;
    else
      @(negedge pclk);
    if (first_write)
      apb_write(ADDR_CTRL, first_value);
    else
      expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL in the first access after an APB reset");
  endtask

  task automatic hold_readies(input bit vectors, input bit channel, input int cycles);
    hold_vector = vectors;
    hold_channel = channel;
    repeat (cycles) @(negedge clk_core);
    hold_vector = 0;
    hold_channel = 0;
  endtask

  // readies may drop in some idle cycles (a start must fit its lead), so one high cycle is enough
  task automatic expect_ready(input int port, input int cycles, input string what);
    int seen;
    seen = 0;
    repeat (cycles) begin
      @(negedge clk_core);
      seen += ready_of(port);
    end
    if (seen == 0)
      fail($sformatf("%s: ready of port %0d low for %0d idle cycles", what, port, cycles));
  endtask

  // readies must follow the enables of a control word
  task automatic expect_enables(input logic [1:0] value, input int cycles, input string what);
    fork
      hold_readies(!value[0], !value[1], cycles);
      if (value[0])
        expect_ready(PORT_VECTOR, cycles, what);
      if (value[1])
        expect_ready(PORT_CHANNEL, cycles, what);
    join
  endtask

  // CTRL at 1 or 2 after an even or an odd number of writes, before a reset
  task automatic program_ctrl(input int parity, output logic [1:0] earlier);
    earlier = parity != 0 ? 2'b01 : 2'b10;
    write_ctrl_parity({30'b0, earlier}, parity);
    wait_pclk(SETTLE_PCLK);
    expect_enables(earlier, 100, "before a reset and an access");
  endtask

  // a write of the other enables, or a read
  task automatic ctrl_access(input bit write, input logic [1:0] earlier, output logic [31:0] value);
    value = 32'b0;
    if (write)
      apb_write(ADDR_CTRL, {30'b0, ~earlier});
    else
      apb_read(ADDR_CTRL, value);
  endtask

  task automatic expect_ctrl(input logic [1:0] value, input string what);
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, {30'b0, value}, {"CTRL ", what});
    expect_register(ADDR_STATUS, 32'h7, 32'h0, {"STATUS ", what});
    expect_enables(value, 200, what);
  endtask

  // a core reset lands at a random point of the control handshake, so that each run meets it in other phases
  task automatic reset_during_access(input bit core, input bit write, input int parity);
    logic [1:0] earlier;
    logic [31:0] value;
    program_ctrl(parity, earlier);
    fork
      ctrl_access(write, earlier, value);
      begin
        wait_pclk(2);
        if (core) begin
          repeat ($urandom_range(24)) @(negedge clk_core);
          @(negedge clk_core);
          core_reset($urandom_range(30, 3), -1);
        end else begin
          apb_reset(4, 0, 0, 32'h0);
        end
      end
    join
    if (!core)
      ctrl_writes = 0;
    accesses_in_flight++;
    if (!write && value !== {30'b0, earlier} && !(value === 32'b0 && !core))
      fail($sformatf("CTRL read %08x across a reset, expected %08x", value, earlier));

    // a core reset keeps CTRL, an apb reset restores its reset value
    expect_ctrl(core ? (write ? ~earlier : earlier) : 2'b11, "after a reset with an access in flight");
  endtask

  // a CTRL access starts in the first pclk cycle after rst_core_n rises, while the core asks for the control word
  task automatic access_after_core_reset(input bit write, input int parity, input int length);
    logic [1:0] earlier;
    logic [31:0] value;
    program_ctrl(parity, earlier);
    @(negedge clk_core);
    fork
      core_reset(length, -1);
      begin
        @(posedge rst_core_n);
        ctrl_access(write, earlier, value);
      end
    join
    accesses_after_reset++;
    if (!write && value !== {30'b0, earlier})
      fail($sformatf("CTRL read %08x right after a core reset, expected %08x", value, earlier));

    expect_ctrl(write ? ~earlier : earlier, "after an access right after a core reset");
  endtask

  task automatic write_ctrl_parity(input logic [31:0] value, input int parity);
    apb_write(ADDR_CTRL, value);
    if (ctrl_writes % 2 != parity)
      apb_write(ADDR_CTRL, value);
  endtask

  task automatic check_error_flags(input logic [1:0] flags);
    logic [31:0] value;
    apb_lock();
    wait_pclk(SETTLE_PCLK);
    apb_read(ADDR_ERROR, value);
    if (value !== {30'b0, flags})
      fail($sformatf("ERROR reads %08x, the case expects %08x", value, {30'b0, flags}));
    if (flags != 2'b00) begin
      apb_write(ADDR_ERROR, 32'b0);
      wait_pclk(SETTLE_PCLK);
      expect_register(ADDR_ERROR, 32'hFFFF_FFFF, {30'b0, flags}, "ERROR after writing zeros");
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if (flags[bit_index]) begin
          apb_write(ADDR_ERROR, 32'b1 << bit_index);
          wait_pclk(SETTLE_PCLK);
          flags[bit_index] = 1'b0;
          expect_register(ADDR_ERROR, 32'hFFFF_FFFF, {30'b0, flags}, "ERROR after a write-one clear");
        end
      end
    end
    apb_unlock();
  endtask

  // register checks before the traffic
  task automatic apb_setup_checks();
    logic [31:0] value;
    int offered_channel;
    int offered_vector;
    int offered_priors;

    // reset values
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID with paddr[1:0] set");
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL reset value");
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reset");
    expect_register(ADDR_VEC_COUNT, 32'hFFFF_FFFF, 32'h0, "VEC_COUNT after reset");
    expect_register(ADDR_LLR_COUNT, 32'hFFFF_FFFF, 32'h0, "LLR_COUNT after reset");

    // unmapped addresses and read-only registers
    expect_unmapped(0, 12'h018);
    expect_unmapped(0, 12'hFFC);
    expect_unmapped(1, 12'h404);
    expect_unmapped(1, 12'h80C);
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_VEC_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after writes");
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL after writes elsewhere");
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_VEC_COUNT, 32'hFFFF_FFFF, 32'h0, "VEC_COUNT after a write");
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after unmapped writes");

    // CTRL write and read back
    apb_write(ADDR_CTRL, 32'hFFFF_FFFC);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after writing FFFFFFFC");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL after writing FFFFFFFF");

    // enables hold the readies low
    apb_write(ADDR_CTRL, 32'h0);
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_STATUS, 32'h7, 32'h0, "STATUS after a CTRL write");
    hold_readies(1, 1, 300);
    apb_write(ADDR_CTRL, 32'h2);
    wait_pclk(SETTLE_PCLK);
    fork
      hold_readies(1, 0, 200);
      expect_ready(PORT_CHANNEL, 200, "CTRL = 2");
    join
    apb_write(ADDR_CTRL, 32'h1);
    wait_pclk(SETTLE_PCLK);
    fork
      hold_readies(0, 1, 200);
      expect_ready(PORT_VECTOR, 200, "CTRL = 1");
      expect_ready(PORT_PRIORS, 200, "CTRL = 1");
    join

    // core reset alone after an even and an odd number of CTRL writes
    for (int parity = 0; parity < 2; parity++) begin
      write_ctrl_parity(32'h2, parity);
      wait_pclk(SETTLE_PCLK);
      hold_readies(1, 0, 100);
      @(negedge clk_core);
      core_reset(40, -1);
      wait_pclk(SETTLE_PCLK);
      expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL after a core reset");
      expect_register(ADDR_STATUS, 32'h7, 32'h0, "STATUS after a core reset");
      hold_readies(1, 0, 300);
    end

    // 5 ns core reset between two pclk edges, which the APB side never samples
    for (int parity = 0; parity < 2; parity++) begin
      write_ctrl_parity(32'h2, parity);
      wait_pclk(SETTLE_PCLK);
      expect_enables(2'b10, 100, "CTRL = 2 before a short core reset");
      @(posedge pclk);
      @(negedge clk_core);
      core_reset(int'(5.0 / core_period) > 2 ? int'(5.0 / core_period) : 2, -1);
      wait_pclk(SETTLE_PCLK);
      expect_register(ADDR_STATUS, 32'h7, 32'h0, "STATUS after a short core reset");
      expect_enables(2'b10, 300, "CTRL = 2 after a short core reset");
    end

    // a beat 2 with no entry open is dropped and sets the framing flag
    send_word(PORT_CHANNEL, {80'b0, 6'd0, 2'd2, 56'b0}, 1, -1, offered_channel);
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h1, "ERROR after a stray beat 2");

    // status, control and error writes while the core is held in reset
    @(negedge clk_core);
    fork
      core_reset(500, -1);
      begin
        wait_pclk(6);
        expect_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET during a core reset");
        apb_write(ADDR_CTRL, 32'h0);
        expect_register(ADDR_STATUS, 32'h5, 32'h5, "STATUS after a CTRL write during a core reset");
        apb_write(ADDR_CTRL, 32'h2);
        expect_register(ADDR_STATUS, 32'h5, 32'h5, "STATUS after a second CTRL write during a core reset");
        apb_write(ADDR_ERROR, 32'h3);
        if (rst_core_n !== 1'b0)
          fail("core reset ended before the status reads and the ERROR write");
        error_clears_in_reset++;
      end
    join
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the core reset");
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL written during a core reset");
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after a clear written during a core reset");
    hold_readies(1, 0, 300);

    // the clear went out with the control word after the reset, and no later word may carry it again
    send_word(PORT_CHANNEL, {80'b0, 6'd0, 2'd2, 56'b0}, 1, -1, offered_channel);
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h1, "ERROR after a stray beat 2 that follows the clear");
    apb_write(ADDR_CTRL, 32'h2);
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h1, "ERROR after a further control word");
    apb_write(ADDR_ERROR, 32'h1);
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR cleared after a core reset");

    // APB reset alone after an even and an odd number of CTRL writes
    for (int parity = 0; parity < 2; parity++) begin
      write_ctrl_parity(32'h2, parity);
      wait_pclk(SETTLE_PCLK);
      hold_readies(1, 0, 100);
      @(negedge pclk);
      apb_reset(4, 1, 0, 32'h0);
      wait_pclk(SETTLE_PCLK);
      expect_register(ADDR_STATUS, 32'h7, 32'h0, "STATUS after an APB reset");
      expect_ready(PORT_VECTOR, 200, "after an APB reset");
    end

    // each reset alone with a write and with a read in flight, at both parities
    for (int parity = 0; parity < 2; parity++)
      for (int kind = 0; kind < 4; kind++)
        reset_during_access(kind[1], kind[0], parity);

    // a CTRL read and a CTRL write as the first access after a core reset, at both parities. the writes
    // sweep the reset length, so that one meets the control word that the core asks for again
    for (int parity = 0; parity < 2; parity++)
      access_after_core_reset(0, parity, $urandom_range(30, 3));
    for (int length = 3; length <= 24; length++)
      access_after_core_reset(1, length % 2, length);

    // APB reset during a CTRL write, then a write as the first access
    apb_write(ADDR_CTRL, 32'h2);
    wait_pclk(SETTLE_PCLK);
    hold_readies(1, 0, 100);
    fork
      apb_write(ADDR_CTRL, 32'h0);
      begin
        wait_pclk(2);
        presetn = 0;
      end
    join
    wait_pclk(2);
    apb_reset(3, 1, 1, 32'h1);
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL written first after an APB reset");
    fork
      hold_readies(0, 1, 300);
      expect_ready(PORT_VECTOR, 300, "CTRL = 1 after an APB reset");
    join
    apb_write(ADDR_CTRL, 32'h3);
    wait_pclk(SETTLE_PCLK);

    // words offered from inside a core reset: a second-pass vector and a channel beat 0
    @(negedge clk_core);
    fork
      core_reset(20, -1);
      begin
        while (cycle < closed_from)
          @(negedge clk_core);
        fork
          send_word(PORT_CHANNEL, {80'b0, 6'd63, 2'd0, 56'b0}, 1, -1, offered_channel);
          send_word(PORT_VECTOR, {16'b0, 20'b0, 2'd2, 1'b0, 1'b1, 2'd3, 6'd63, 96'b0}, 1, -1, offered_vector);
        join
      end
    join
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h8, "STATUS with a second-pass vector held");

    // a priors word offered inside the next reset, which also drops the held vector
    @(negedge clk_core);
    fork
      core_reset(20, -1);
      begin
        while (cycle < closed_from)
          @(negedge clk_core);
        send_word(PORT_PRIORS, noise(), 1, -1, offered_priors);
      end
    join
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h10, "STATUS with a priors word held");
    @(negedge clk_core);
    core_reset(20, -1);
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after held words are dropped");
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after a partial entry and a core reset");
    expect_register(ADDR_VEC_COUNT, 32'hFFFF_FFFF, 32'h0, "VEC_COUNT with no detection");
    expect_register(ADDR_LLR_COUNT, 32'hFFFF_FFFF, 32'h0, "LLR_COUNT with no detection");
  endtask

  // a port disabled through CTRL offers a word across a short and a long core reset, and must take it only after
  // CTRL enables it again. a pair of vector and priors words then starts a detection, which a reset drops
  task automatic disabled_across_resets(input logic [1:0] enables);
    int vector_taken_at;
    int priors_taken_at;
    int channel_taken_at;
    int offered;
    int deadline;
    vector_taken_at = enables[0] ? 0 : -1;
    priors_taken_at = enables[0] ? 0 : -1;
    channel_taken_at = enables[1] ? 0 : -1;
    apb_write(ADDR_CTRL, {30'b0, enables});
    wait_pclk(SETTLE_PCLK);
    @(negedge clk_core);
    closed_enables = ~enables;
    fork
      if (!enables[0]) begin
        send_word(PORT_VECTOR, {16'b0, 20'b0, 2'd2, 1'b0, 1'b1, 2'd1, 6'd61, 96'b0}, 1, -1, offered);
        vector_taken_at = cycle;
      end
      if (!enables[0]) begin
        send_word(PORT_PRIORS, noise(), 1, -1, offered);
        priors_taken_at = cycle;
      end
      if (!enables[1]) begin
        send_word(PORT_CHANNEL, {80'b0, 6'd61, 2'd0, 56'b0}, 1, -1, offered);
        channel_taken_at = cycle;
      end
      begin
        repeat (20) @(negedge clk_core);
        core_reset(4, -1);
        wait_pclk(SETTLE_PCLK);
        @(negedge clk_core);
        core_reset(300, -1);
        wait_pclk(SETTLE_PCLK);
        closed_enables = 2'b00;
        apb_write(ADDR_CTRL, 32'h3);
        deadline = cycle + int'(real'(SETTLE_PCLK) * 10.0 / core_period);
        while ((vector_taken_at < 0 || priors_taken_at < 0 || channel_taken_at < 0) && cycle < deadline)
          @(negedge clk_core);
        if (vector_taken_at < 0 || priors_taken_at < 0 || channel_taken_at < 0)
          fail($sformatf("a word offered with CTRL = %0d not taken within %0d pclk cycles of CTRL = 3",
                         enables, SETTLE_PCLK));
        @(negedge clk_core);
        core_reset(20, -1);
      end
    join
    disabled_resets++;
  endtask

  // register checks during the traffic
  task automatic apb_traffic_checks();
    logic [31:0] value;
    int since;
    apb_program_done = 0;

    while (expected_seen < 1)
      @(negedge pclk);
    while (busy_reads < 2 && !traffic_done) begin
      @(negedge pclk);
      since = busy_since;
      if (since >= 0 && real'(cycle - since) * core_period >= 300.0) begin
        apb_read(ADDR_STATUS, value);
        if (busy_since == since) begin
          busy_reads++;
          if (value[2:0] !== 3'b010)
            fail($sformatf("STATUS reads %08x with detections in flight", value));
        end
      end
    end
    if (busy_reads < 2)
      fail("traffic ended before STATUS.BUSY was read twice");

    apb_write(ADDR_CTRL, 32'h1);
    wait_pclk(15);
    hold_readies(0, 1, 100);
    if (inflight_cycle.size() == 0)
      fail("no detection in flight at the APB reset");
    @(negedge pclk);
    apb_reset(4, 0, 0, 32'h0);
    wait_pclk(15);
    expect_ready(PORT_CHANNEL, 100, "CH_EN restored by an APB reset");

    apb_write(ADDR_CTRL, 32'h2);
    wait_pclk(15);
    hold_readies(1, 0, 100);
    apb_write(ADDR_CTRL, 32'h3);
    apb_program_done = 1;
  endtask

  // random ctrl stalls
  task automatic stall_traffic();
    logic [31:0] value;
    int resets;
    int idle;
    stall_busy = 1;
    while (!traffic_done) begin
      idle = $urandom_range(600, 200);
      while (idle > 0 && !traffic_done) begin
        @(negedge clk_core);
        idle--;
      end
      if (traffic_done)
        break;
      value = $urandom_range(2);
      resets = core_resets;
      apb_lock();
      apb_write(ADDR_CTRL, value);
      apb_unlock();
      wait_pclk(15);
      if (core_resets == resets) begin
        hold_vector = !value[0];
        hold_channel = !value[1];
      end
      repeat ($urandom_range(300, 50)) @(negedge clk_core);
      hold_vector = 0;
      hold_channel = 0;
      apb_lock();
      apb_write(ADDR_CTRL, 32'h3);
      apb_unlock();
      stalls++;
    end
    stall_busy = 0;
  endtask

  // barriers

  task automatic run_barrier(input int index);
    byte kind;
    kind = barrier_kind[index];
    while (!(channel_sent >= barrier_channel[index] && vectors_sent >= barrier_vectors[index] &&
             priors_sent >= barrier_priors[index] && (kind == "X" || expected_seen >= barrier_expected[index])))
      @(negedge clk_core);
    if (kind == "W") begin
      repeat (barrier_count[index]) @(negedge clk_core);
      released = index + 1;
    end else if (kind == "R") begin
      core_reset(barrier_count[index], index + 1);
    end else if (kind == "X") begin
      repeat (barrier_count[index]) @(negedge clk_core);
      expected_by_reset = barrier_expected[index];
      core_reset(4, index + 1);
    end else begin
      check_error_flags(barrier_errors[index]);
      @(negedge clk_core);
      released = index + 1;
    end
    last_progress = cycle;
  endtask

  task automatic final_checks();
    logic [31:0] held;
    held = {27'b0, held_priors_cycle.size() > 0, held_vector_cycle.size() > 0, 3'b000};
    apb_lock();
    wait_pclk(SETTLE_PCLK);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL at the end");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, held, "STATUS at the end");
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR at the end");
    expect_register(ADDR_VEC_COUNT, 32'hFFFF_FFFF, starts_since_reset & 32'hFFFF, "VEC_COUNT at the end");
    expect_register(ADDR_LLR_COUNT, 32'hFFFF_FFFF, words_since_reset & 32'hFFFF, "LLR_COUNT at the end");
    apb_unlock();
  endtask

  function automatic void require(input bit condition, input string what);
    if (!condition)
      fail({"stimulus did not reach its purpose: ", what});
  endfunction

  // main sequence
  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("seed=%d", seed));
    stall = test_name == "gaps";
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    mixed_order = test_name == "pass2" || test_name == "gaps";
    void'($value$plusargs("order=%d", mixed_order));
    void'($urandom(seed));
    read_case();

    // outputs are judged only once the core reset has acted, because gate-level runs start from random states
    closed_from = 6;
    closed_until = 23;
    repeat (6) @(negedge clk_core);
    checking = 1;
    while (cycle < 20)
      @(negedge clk_core);
    rst_core_n = 1;
    reset_rise = cycle;
    while ($realtime < 60.0)
      @(negedge pclk);
    presetn = 1;
    wait_pclk(2);
    apb_checking = 1;
    @(negedge clk_core);
    last_progress = cycle;

    if (test_name == "apb")
      apb_setup_checks();
    if (test_name == "pulses") begin
      pulse_run();
    end else begin
      traffic_on = 1;
      last_progress = cycle;
      if (test_name == "apb")
        fork
          apb_traffic_checks();
        join_none
      if (stall != 0)
        fork
          stall_traffic();
        join_none

      @(negedge clk_core);
      for (int index = 0; index < barrier_kind.size(); index++)
        run_barrier(index);
      while (!(channel_sent == channel_word.size() && vectors_sent == vector_word.size() &&
               priors_sent == priors_word.size() && expected_seen == expect_tag.size()))
        @(negedge clk_core);
    end
    traffic_done = 1;
    repeat (300) @(negedge clk_core);
    while (!apb_program_done || stall_busy)
      @(negedge clk_core);
    final_checks();
    if (test_name == "apb") begin
      apb_lock();
      disabled_across_resets(2'b10);
      disabled_across_resets(2'b01);
      apb_unlock();
    end
    finished = 1;

    if (test_name == "pass2") begin
      require(first_pass_triples > 0, "no first passes of parities 0, 1, 0 one period apart, of other tones and modulations");
      require(joins_vector_first > 0, "no vector before its priors");
      require(joins_priors_first > 0, "no priors before their vector");
      require(joins_same_cycle > 0, "no vector and priors in one cycle");
      require(priors_over_first_pass > 0, "no priors held over a first pass");
      require(second_back_to_back > 0, "no back-to-back second passes");
    end
    if (test_name == "reset") begin
      require(probed[PORT_VECTOR] > 0 && probed[PORT_PRIORS] > 0, "no access right after a core reset");
      require(probes_taken[PORT_VECTOR] > 0 && probes_taken[PORT_PRIORS] > 0,
              "no vector or priors word offered from the first cycle after a core reset taken");
      require(resets_with_word_held > 0, "no core reset with a word held");
      require(resets_in_transfer > 0, "no core reset during the transfer to mdet_output");
    end
    if (test_name == "framing")
      require(probes_taken[PORT_CHANNEL] > 1, "fewer than two channel beats offered from the first cycle after a core reset");
    if (test_name == "pulses") begin
      require(pulse_lengths[1] > 0 && pulse_lengths[2] > 0 && pulse_lengths[3] > 0,
              "no core reset pulse across one, two or three edges");
      require(pulse_words_kept > 0, "no LLR word presented in the edges before a pulse acts");
      require(pulse_words_met > 0, "no LLR word due at the edge at which a pulse acts or after it");
      require(pulse_apb_resets > 0, "no APB reset during the pulses");
    end
    if (test_name == "apb") begin
      require(probed[PORT_CHANNEL] > 0 && probed[PORT_VECTOR] > 0 && probed[PORT_PRIORS] > 0,
              "a port not probed right after a core reset");
      require(accesses_in_flight == 8, "a reset with an access in flight missing");
      require(accesses_after_reset == 24, "an access right after a core reset missing");
      require(probes_taken[PORT_CHANNEL] > 0 && probes_taken[PORT_VECTOR] > 0 && probes_taken[PORT_PRIORS] > 0,
              "a port without a word offered from the first cycle after a core reset");
      require(disabled_resets == 2, "a port not disabled through CTRL across core resets");
      require(earliest_accesses == 3, "an earliest access after an APB reset missing");
      require(error_clears_in_reset == 1, "no ERROR write during a core reset");
    end
    foreach (joined_beat_cycle[index])
      if (vector_accept_cycle.size() > channel_with_vector[index] &&
          vector_accept_cycle[channel_with_vector[index]] == joined_beat_cycle[index])
        beats_with_vector++;
    if (test_name == "bankswitch") begin
      require(rewrites_under_held > 0, "no entry rewritten from the cycle after its held vector");
      require(beats_with_vector > 0, "no beat 3 accepted together with a vector word");
    end
    if (stall != 0)
      require(stalls > 0, "no CTRL stall during the traffic");
    if (test_name == "workload")
      require(period_count == detections - 1, "a completing word of the workload not offered at once");

    $display("run %s, case %s: %0d detections, %0d LLR words, %0d core resets, latency %0d cycles",
             test_name, case_name, detections, expected_seen, core_resets, latency_max);
    $display("joins: vector first %0d, priors first %0d, same cycle %0d, priors held over a first pass %0d, second passes back to back %0d",
             joins_vector_first, joins_priors_first, joins_same_cycle, priors_over_first_pass, second_back_to_back);
    $display("probes after reset: channel %0d, vector %0d, priors %0d, taken %0d, %0d, %0d, at most %0d, %0d, %0d cycles after the window; stalls %0d",
             probed[PORT_CHANNEL], probed[PORT_VECTOR], probed[PORT_PRIORS], probes_taken[PORT_CHANNEL],
             probes_taken[PORT_VECTOR], probes_taken[PORT_PRIORS], probe_delay[PORT_CHANNEL], probe_delay[PORT_VECTOR],
             probe_delay[PORT_PRIORS], stalls);
    $display("starts one period apart %0d, first passes of parities 0, 1, 0 back to back %0d", period_count,
             first_pass_triples);
    $display("core resets in the transfer %0d, with ports disabled %0d, earliest accesses after an APB reset %0d, ERROR clears in a core reset %0d",
             resets_in_transfer, disabled_resets, earliest_accesses, error_clears_in_reset);
    if (test_name == "pulses")
      $display("pulses across 1, 2, 3 edges %0d, %0d, %0d, acting at the third edge %0d, the fourth %0d, not at all %0d; LLR words due at the second to fourth edge kept %0d, dropped %0d; detections dropped %0d; APB resets %0d",
               pulse_lengths[1], pulse_lengths[2], pulse_lengths[3], pulse_edges[3], pulse_edges[4], pulse_edges[0],
               pulse_words_kept, pulse_words_met, pulse_words_dropped, pulse_apb_resets);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (test_name == "workload") begin
      if (period_sum == longint'(period_count) * period_max)
        $display("FIGURE vector_period_cycles %0d", period_max);
      else
        $display("FIGURE vector_period_cycles %0.2f", real'(period_sum) / period_count);
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
