`timescale 1ns/1ps

module eukelade_tb;

  localparam int MAX_LANES = 5;
  localparam int MAX_CTUS = 8;
  localparam int CTU_SAMPLES = 6144;
  localparam int CB_BASE = 4096;
  localparam int CR_BASE = 5120;
  localparam int MAX_SAMPLES = MAX_CTUS * CTU_SAMPLES;
  localparam int CTU_BEATS = 1300;
  localparam int MAX_BEATS = MAX_CTUS * CTU_BEATS;
  localparam int MAX_CONFIGS = 64;
  localparam int JOB_SLOTS = 4;
  localparam int UNIT_BITS = 20864;
  localparam int LATENCY = 10;
  localparam int READY_DROP = 2;
  localparam int VALID_DROP = 3;
  localparam int GUARD_CYCLES = 7;
  localparam int RELEASE_LIMIT = 12;
  localparam int RING = 64;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_GROUPS = 24;
  localparam int SWEEP_POINTS = 7;
  localparam int SWEEP_FIRST = 0;
  localparam int RESET_OFFSETS = 5;
  localparam int STOP_SAMPLE = 700;
  localparam int WRAP_APPLIES = 255;
  localparam int TIMED_READS = 10;
  // A stalled lane holds at least 16 beats (Eukelade-RFC specification, Stall and beat FIFO), and at most two of
  // them can have left for the merge's output buffer without reaching cmp_*. After ARB_TRUST
  // more transfers of its own the lane is no longer known to have beats waiting.
  localparam int ARB_TRUST = 10;
  localparam int ARB_NONE = 1000000;
  localparam int ARB_SHOWN = 12;
  localparam int FIFO_ENTRIES = 17;
  localparam int HELD_TURNS = 3;
  localparam int HELD_SAMPLE = 4096;
  localparam int HELD_SETTLE = 4;
  localparam int HELD_QUIET = 30;
  localparam real NEVER = 1.0e12;
  localparam logic [131:0] NUMBER_BITS = {4'h0, {8{16'h8000}}};
  localparam logic [31:0] ID_BASE = 32'h4552_4600;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_APPLY = 12'h008;
  localparam logic [11:0] ADDR_WEIGHT = 12'h010;
  localparam logic [11:0] ADDR_BOUND = 12'h040;

  typedef struct packed {
    logic [8:0][13:0] weight;
    logic [2:0][3:0] bound;
  } config_t;

  // ports

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [10*MAX_LANES-1:0] smp_data = '0;
  logic [3*MAX_LANES-1:0] smp_unit = '0;
  logic [2*MAX_LANES-1:0] smp_comp = '0;
  logic [MAX_LANES-1:0] smp_valid = '0;
  wire [MAX_LANES-1:0] smp_ready;
  wire [10*MAX_LANES-1:0] rec_data;
  wire [MAX_LANES-1:0] rec_valid;
  wire [127:0] cmp_data;
  wire [2:0] cmp_lane;
  wire [2:0] cmp_unit;
  wire cmp_last;
  wire cmp_valid;
  logic cmp_ready = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // the lane count is not known here, so the lane buses are five lanes wide and the
  // count is taken from the smp_ready bits that rise after reset. DUT_EUKELADE4 selects
  // the four-lane derivative, whose top instantiates eukelade with LANES = 4.
`ifdef DUT_EUKELADE4
  eukelade4 dut (
`else
  eukelade dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_unit(smp_unit),
    .smp_comp(smp_comp),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .cmp_data(cmp_data),
    .cmp_lane(cmp_lane),
    .cmp_unit(cmp_unit),
    .cmp_last(cmp_last),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings

  string test_name;
  string case_name;
  string case_root;
  string case_dir;
  int seed;
  real clk_period;
  real hclk_period;
  int bubble_percent;
  int ready_mode;
  int ctu_runs;
  bit early_apply;
  int sync_from;
  int start_gap;
  bit check_idle_rec;
  bit check_idle_cmp;
  bit inject_tags;
  bit reset_tags;
  bit hold_starts;
  bit steady;

  // the lanes are identical, so lane i can code the case data of lane i + rotation, and the
  // held-burst part of the endburst run lets a lane code the data of another case lane
  int rotation;
  int lane_source [MAX_LANES];

  int errors = 0;
  bit bench_ready = 1'b0;
  bit finished = 1'b0;

  // case data

  logic [15:0] in_mem [MAX_LANES][MAX_SAMPLES];
  logic [15:0] rec_mem [MAX_LANES][MAX_SAMPLES];
  logic [15:0] index_mem [MAX_LANES][MAX_SAMPLES];
  logic [131:0] beat_mem [MAX_LANES][MAX_BEATS];
  int beat_total [MAX_LANES];
  int ctu_beat_start [MAX_LANES][MAX_CTUS+1];
  config_t cfg_table [MAX_CONFIGS];
  int cfg_count;
  int ctu_cfg [MAX_LANES][MAX_CTUS];
  int ctu_count;

  logic [15:0] load_words [MAX_SAMPLES];
  logic [131:0] load_beats [MAX_BEATS+1];

  // expected CTUs in flight, with two candidates where the configuration is uncertain

  int next_job [MAX_LANES];
  int rec_job [MAX_LANES];
  int beat_job [MAX_LANES];
  int job_ctu [MAX_LANES][JOB_SLOTS];
  int job_source [MAX_LANES][JOB_SLOTS];
  int job_group [MAX_LANES][JOB_SLOTS];
  int job_cands [MAX_LANES][JOB_SLOTS];
  config_t job_cfg [MAX_LANES][JOB_SLOTS][2];
  int job_num [MAX_LANES][JOB_SLOTS][2];
  bit job_held [MAX_LANES][JOB_SLOTS];
  bit job_match [MAX_LANES][JOB_SLOTS][2];
  bit job_reported [MAX_LANES][JOB_SLOTS];
  logic [9:0] job_rec [MAX_LANES][JOB_SLOTS][2][CTU_SAMPLES];
  logic [10:0] job_index [MAX_LANES][JOB_SLOTS][2][CTU_SAMPLES];
  logic [131:0] job_beat [MAX_LANES][JOB_SLOTS][2][CTU_BEATS];
  int job_beats [MAX_LANES][JOB_SLOTS][2];
  int job_rec_ptr [MAX_LANES][JOB_SLOTS];
  int job_beat_ptr [MAX_LANES][JOB_SLOTS];

  // In a group of kind 0 every lane must take the same candidate. Kinds 1 (sweep points) and
  // 2 (core resets) let the lanes split between the candidates.
  int group_outcome [MAX_GROUPS][MAX_LANES];
  int group_number [MAX_GROUPS][MAX_LANES];
  real group_edge [MAX_GROUPS][MAX_LANES];
  int group_ctu [MAX_GROUPS][MAX_LANES];
  config_t group_cfg [MAX_GROUPS][2];
  int group_kind [MAX_GROUPS];
  real group_time [MAX_GROUPS];
  string group_label [MAX_GROUPS];
  int group_read [MAX_GROUPS];
  bit group_lost [MAX_GROUPS];
  bit group_right [MAX_GROUPS][MAX_LANES];
  int group_count;

  // decoder input, one bit stream per unit

  bit unit_stream [MAX_LANES][8][UNIT_BITS];
  int unit_fill [MAX_LANES][8];

  // lane drivers

  int lanes;
  int lane_bits;
  bit lanes_go;
  int lane_ctu [MAX_LANES];
  int lane_pos [MAX_LANES];
  int lane_delay [MAX_LANES];
  int sender_stop [MAX_LANES];
  int lane_group [MAX_LANES];
  bit lane_take_any [MAX_LANES];
  bit lane_restart [MAX_LANES];
  real lane_start_time [MAX_LANES];
  bit in_ctu [MAX_LANES];
  real active_change [MAX_LANES];
  int ctu_first_cycle [MAX_LANES];
  int cycles_per_ctu;
  int steady_cycles_per_ctu;
  int lane_ctu_cycles_min [MAX_LANES];
  int lane_ctu_cycles_max [MAX_LANES];
  int lane_ctus_timed [MAX_LANES];
  int stall_cycles [MAX_LANES];
  int stall_run [MAX_LANES];
  int stall_longest [MAX_LANES];
  int ctu_stalls [MAX_LANES][MAX_CTUS + 4];
  int mid_ctu_stalls [MAX_LANES];
  int advance_count [MAX_LANES];
  int ring_cycle [MAX_LANES][RING];
  int ring_advance [MAX_LANES][RING];
  int ring_write [MAX_LANES];
  int ring_read [MAX_LANES];
  int latency_seen;
  int latency_raw_max;
  bit rec_seen [MAX_LANES];
  logic [9:0] rec_last [MAX_LANES];
  int accepted_total;
  int beats_total;
  int recs_total;

  // tag errors and their transport

  int tag_errors [MAX_LANES];
  int tag_count [MAX_LANES];
  real tag_event [MAX_LANES];
  real tag_clear [MAX_LANES];

  // configuration the core holds next, unknown while an APPLY is in flight

  int core_cands;
  config_t core_cfg [2];
  int core_num [2];
  int config_number;
  real last_apply_end;
  bit apply_lock;
  bit apply_block;
  config_t staging;
  bit refused_known;
  bit refused_value;
  real pending_free_after;
  int pending_edges [TIMED_READS + 2];
  int pending_timed;

  // CONFIG after an AHB reset, which must name one of reset_numbers once PENDING has read 0
  bit config_recovering;
  bit [255:0] reset_numbers;
  real reset_pending_time;
  real reset_free_time;

  // configuration numbers: where the core's next free number can rest, the candidates that each
  // lane's active copy and ended CTU hold, and the ended candidates a lane let go at its last CTU end
  bit [255:0] free_numbers;
  bit [255:0] active_numbers [MAX_LANES];
  bit [255:0] ended_numbers [MAX_LANES];
  bit [255:0] freed_numbers [MAX_LANES];
  real freed_time [MAX_LANES];

  // firmware's table from the number CONFIG shows after each accepted APPLY to the values applied
  config_t firmware_table [256];
  bit firmware_known [256];
  int named_number [MAX_LANES];
  bit named_right [MAX_LANES];
  config_t named_cfg [MAX_LANES];
  config_t coded_cfg [MAX_LANES];

  // core reset state

  int core_phase;
  int reset_cycles;
  int release_cycles;
  int release_seen;
  int core_resets;
  int held_expected;
  int held_accepted;
  bit release_edge;
  bit cmp_force_low;
  int cmp_force_high;

  // merge arbitration: transfers of each lane since it was last seen stalled, and the order of
  // the beats taken while every lane is known to have beats waiting
  int arb_since [MAX_LANES];
  bit arb_on;
  int arb_skip;
  int arb_len;
  int arb_hist [MAX_LANES];
  int arb_checked;
  int arb_windows;
  int arb_longest;
  string arb_shown;
  bit arb_trace;
  string arb_traced;
  int lane_beats [MAX_LANES];
  int reset_beats [MAX_LANES];

  // the search order: the lane of the last beat since the core reset (-1 before the first), and
  // which lanes were known to have beats waiting when each of the last two beats was transferred
  int order_last;
  int order_beats;
  bit [MAX_LANES-1:0] order_known [2];
  int order_checked;
  int order_every;
  int force_cycles;
  bit cmp_last_reset;
  bit cmp_hold_prev;
  logic [134:0] cmp_prev;
  bit cmp_idle_prev;
  logic [134:0] cmp_idle_value;
  int ready_phase;
  bit ready_phase_high;
  int cycle;
  bit ready_before [MAX_LANES];
  int cmp_idle_cycles;

  // held bursts: one lane at a time codes a CTU while cmp_ready is held low and released for
  // one beat whenever the lane stalls, so that each pair of end-burst beats fills its FIFO
  int held_from;
  bit held_on;
  int held_lane;
  int held_limit;
  bit held_step;
  int held_wait;
  int held_releases;
  int held_pointer;
  int held_full [MAX_LANES];
  bit [FIFO_ENTRIES-1:0] held_entries [MAX_LANES];
  int held_stalls [MAX_LANES];
  int progress_cycle;
  int cycle_limit;
  bit traffic_done;

  // random numbers, one generator a clock domain

  int unsigned core_rng;
  int unsigned ahb_rng;

  function automatic int unsigned core_random();
    core_rng ^= core_rng << 13;
    core_rng ^= core_rng >> 17;
    core_rng ^= core_rng << 5;
    return core_rng;
  endfunction

  function automatic int unsigned ahb_random();
    ahb_rng ^= ahb_rng << 13;
    ahb_rng ^= ahb_rng >> 17;
    ahb_rng ^= ahb_rng << 5;
    return ahb_rng;
  endfunction

  function automatic int core_below(int n);
    return int'(core_random() % n);
  endfunction

  // reporting

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, the run stops");
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end
  endfunction

  function automatic void stop_run(string message);
    fail(message);
    if (finished) return;
    $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endfunction

  // positions and coding

  function automatic int sample_comp(int k);
    return k < CB_BASE ? 0 : (k < CR_BASE ? 1 : 2);
  endfunction

  function automatic int comp_base(int comp);
    return comp == 0 ? 0 : (comp == 1 ? CB_BASE : CR_BASE);
  endfunction

  function automatic int clip10(int value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  function automatic int weight_of(config_t cfg, int comp, int j);
    logic [13:0] raw;
    raw = cfg.weight[3*comp + j];
    return {{18{raw[13]}}, raw};
  endfunction

  function automatic int rice_parameter(int total, int count);
    int k;
    k = 0;
    for (int trial = 0; trial <= 10; trial++)
      if ((count << trial) <= total + ((49 * count) >> 7)) k = trial;
    return k;
  endfunction

  function automatic void rice_update(inout int total, inout int count, input int index);
    total += index;
    count += 1;
    if (count == 64) begin
      total = (total + 1) >> 1;
      count = 32;
    end
  endfunction

  function automatic logic [131:0] trailer_beat(int lengths [8]);
    logic [131:0] beat;
    beat = '0;
    beat[131] = 1'b1;
    for (int u = 0; u < 8; u++) beat[16*u +: 15] = lengths[u][14:0];
    return beat;
  endfunction

  // bit u of the configuration number sits above the length of unit u
  function automatic int trailer_number(logic [131:0] beat);
    int number;
    number = 0;
    for (int u = 0; u < 8; u++) number |= int'(beat[16*u + 15]) << u;
    return number;
  endfunction

  // the case files hold number 0 in every trailer, so trailers are compared without it
  function automatic bit same_beat(logic [131:0] expected, logic [131:0] beat);
    logic [131:0] mask;
    mask = expected[131] ? ~NUMBER_BITS : '1;
    return (expected & mask) == (beat & mask);
  endfunction

  function automatic int next_number(int number);
    return number >= 255 ? 1 : number + 1;
  endfunction

  function automatic string number_list(bit [255:0] numbers);
    string text;
    int left;
    text = "";
    left = $countones(numbers);
    for (int n = 0; n < 256; n++)
      if (numbers[n]) begin
        left--;
        text = {text, text == "" ? "" : (left == 0 ? " or " : ", "), $sformatf("%0d", n)};
      end
    return text == "" ? "none" : text;
  endfunction

  function automatic int only_number(bit [255:0] numbers);
    if ($countones(numbers) != 1) return -1;
    for (int n = 0; n < 256; n++) if (numbers[n]) return n;
    return -1;
  endfunction

  int model_rec [8][8][64];

  // bench coder, same rules as the reference model
  function automatic void model_ctu(int lane, int from, int src, config_t cfg, int slot, int cand);
    int total [8];
    int count [8];
    logic [127:0] pack [8];
    int fill [8];
    int length [8];
    int beats;
    int comp, n, u, width, x, y, west, north, north_west, north_east, reference, sum;
    int prediction, sample, error, magnitude, bound, q, r, index, k, prefix, size, code;

    beats = 0;
    for (int number = 0; number < CTU_SAMPLES; number++) begin
      comp = sample_comp(number);
      n = (number - comp_base(comp)) / 8;
      u = number % 8;
      width = comp == 0 ? 64 : 32;
      x = n % width;
      y = n / width;
      if (n == 0) begin
        total[u] = 4;
        count[u] = 1;
      end
      if (number < 8) begin
        pack[u] = '0;
        fill[u] = 0;
        length[u] = 0;
      end

      // neighbours
      if (y == 0) begin
        west = x == 0 ? 512 : model_rec[u][0][x-1];
        north = west;
        north_west = west;
        north_east = west;
      end else begin
        north = model_rec[u][y-1][x];
        west = x == 0 ? north : model_rec[u][y][x-1];
        north_west = x == 0 ? north : model_rec[u][y-1][x-1];
        north_east = x == width - 1 ? north : model_rec[u][y-1][x+1];
      end

      // prediction and quantizer
      reference = (north_west + 2 * north + north_east + 2) >>> 2;
      sum = weight_of(cfg, comp, 0) * (west - reference) + weight_of(cfg, comp, 1) * (north - reference)
          + weight_of(cfg, comp, 2) * (north_west - reference) + 4096;
      prediction = clip10(reference + (sum >>> 13));
      sample = int'(in_mem[from][src * CTU_SAMPLES + number][9:0]);
      bound = int'(cfg.bound[comp]);
      error = sample - prediction;
      magnitude = error < 0 ? -error : error;
      q = (magnitude + bound) / (2 * bound + 1);
      if (error < 0) q = -q;
      r = clip10(prediction + q * (2 * bound + 1));
      index = q >= 0 ? 2 * q : -2 * q - 1;
      model_rec[u][y][x] = r;
      job_rec[lane][slot][cand][number] = r[9:0];
      job_index[lane][slot][cand][number] = index[10:0];

      // codeword
      k = rice_parameter(total[u], count[u]);
      prefix = index >> k;
      if (prefix < 16) begin
        size = prefix + 1 + k;
        code = (1 << k) | (index & ((1 << k) - 1));
      end else begin
        size = 27;
        code = index;
      end
      rice_update(total[u], count[u], index);
      length[u] += size;

      // packer
      for (int bit_number = size - 1; bit_number >= 0; bit_number--) begin
        pack[u][127 - fill[u]] = code[bit_number];
        fill[u]++;
        if (fill[u] == 128) begin
          job_beat[lane][slot][cand][beats] = {1'b0, u[2:0], pack[u]};
          beats++;
          pack[u] = '0;
          fill[u] = 0;
        end
      end
      if (comp == 2 && n == 127 && fill[u] > 0) begin
        job_beat[lane][slot][cand][beats] = {1'b0, u[2:0], pack[u]};
        beats++;
        pack[u] = '0;
        fill[u] = 0;
      end
    end
    job_beat[lane][slot][cand][beats] = trailer_beat(length);
    job_beats[lane][slot][cand] = beats + 1;
  endfunction

  function automatic void case_ctu(int lane, int from, int src, int slot, int cand);
    int first;
    int last;
    for (int number = 0; number < CTU_SAMPLES; number++) begin
      job_rec[lane][slot][cand][number] = rec_mem[from][src * CTU_SAMPLES + number][9:0];
      job_index[lane][slot][cand][number] = index_mem[from][src * CTU_SAMPLES + number][10:0];
    end
    first = ctu_beat_start[from][src];
    last = ctu_beat_start[from][src + 1];
    for (int b = first; b < last; b++) job_beat[lane][slot][cand][b - first] = beat_mem[from][b];
    job_beats[lane][slot][cand] = last - first;
  endfunction

  function automatic config_t case_config(int lane, int ctu);
    return cfg_table[ctu_cfg[lane_source[lane]][ctu % ctu_count]];
  endfunction

  function automatic string config_text(config_t cfg);
    string text;
    text = "weights";
    for (int j = 0; j < 9; j++) text = {text, $sformatf(" %0d", weight_of(cfg, j / 3, j % 3))};
    return {text, $sformatf(" bounds %0d %0d %0d", cfg.bound[0], cfg.bound[1], cfg.bound[2])};
  endfunction

  function automatic string config_name(config_t cfg);
    for (int n = 0; n < cfg_count; n++) if (cfg_table[n] == cfg) return $sformatf("configuration %0d", n);
    return "a configuration not in the case";
  endfunction

  // case files

  function automatic bit load_case();
    string path;
    for (int i = 0; i < MAX_SAMPLES; i++) load_words[i] = 16'hffff;
    path = {case_dir, "/ctus.hex"};
    $readmemh(path, load_words);
    ctu_count = int'(load_words[0]);
    if (ctu_count < 1 || ctu_count > MAX_CTUS) begin
      fail($sformatf("%s is missing or gives %0d CTUs a lane, expected 1 to %0d", path, ctu_count, MAX_CTUS));
      return 1'b0;
    end
    for (int i = 0; i < MAX_LANES; i++)
      for (int j = 0; j < ctu_count; j++) ctu_cfg[i][j] = int'(load_words[1 + ((i + rotation) % MAX_LANES) * ctu_count + j]);

    for (int i = 0; i < MAX_SAMPLES; i++) load_words[i] = 16'hffff;
    path = {case_dir, "/cfg.hex"};
    $readmemh(path, load_words);
    cfg_count = 0;
    while (cfg_count < MAX_CONFIGS && load_words[12 * cfg_count + 11] != 16'hffff) begin
      for (int j = 0; j < 9; j++) cfg_table[cfg_count].weight[j] = load_words[12 * cfg_count + j][13:0];
      for (int c = 0; c < 3; c++) cfg_table[cfg_count].bound[c] = load_words[12 * cfg_count + 9 + c][3:0];
      cfg_count++;
    end
    if (cfg_count == 0) begin
      fail({path, " is missing or holds no configuration"});
      return 1'b0;
    end
    for (int i = 0; i < MAX_LANES; i++)
      for (int j = 0; j < ctu_count; j++)
        if (ctu_cfg[i][j] >= cfg_count) begin
          fail($sformatf("%s: lane %0d CTU %0d names configuration %0d of %0d", case_dir, i, j, ctu_cfg[i][j], cfg_count));
          return 1'b0;
        end

    for (int lane = 0; lane < MAX_LANES; lane++) begin
      path = $sformatf("%s/lane%0d_in.hex", case_dir, (lane + rotation) % MAX_LANES);
      if (!load_words_file(path, ctu_count * CTU_SAMPLES)) return 1'b0;
      for (int i = 0; i < ctu_count * CTU_SAMPLES; i++) in_mem[lane][i] = load_words[i];
      path = $sformatf("%s/lane%0d_rec.hex", case_dir, (lane + rotation) % MAX_LANES);
      if (!load_words_file(path, ctu_count * CTU_SAMPLES)) return 1'b0;
      for (int i = 0; i < ctu_count * CTU_SAMPLES; i++) rec_mem[lane][i] = load_words[i];
      path = $sformatf("%s/lane%0d_index.hex", case_dir, (lane + rotation) % MAX_LANES);
      if (!load_words_file(path, ctu_count * CTU_SAMPLES)) return 1'b0;
      for (int i = 0; i < ctu_count * CTU_SAMPLES; i++) index_mem[lane][i] = load_words[i];

      path = $sformatf("%s/lane%0d_beats.hex", case_dir, (lane + rotation) % MAX_LANES);
      for (int i = 0; i <= MAX_BEATS; i++) load_beats[i] = '1;
      $readmemh(path, load_beats);
      beat_total[lane] = int'(load_beats[0][31:0]);
      if (beat_total[lane] < 1 || beat_total[lane] > MAX_BEATS || load_beats[beat_total[lane]] === '1) begin
        fail($sformatf("%s is missing or its beat count %0d is wrong", path, beat_total[lane]));
        return 1'b0;
      end
      ctu_beat_start[lane][0] = 0;
      begin
        int ctu;
        ctu = 0;
        for (int b = 0; b < beat_total[lane]; b++) begin
          beat_mem[lane][b] = load_beats[b + 1];
          if (load_beats[b + 1][131] && ctu < ctu_count) begin
            ctu++;
            ctu_beat_start[lane][ctu] = b + 1;
          end
        end
        if (ctu != ctu_count || ctu_beat_start[lane][ctu_count] != beat_total[lane]) begin
          fail($sformatf("%s: %0d trailers for %0d CTUs", path, ctu, ctu_count));
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit load_words_file(string path, int expected);
    for (int i = 0; i < MAX_SAMPLES; i++) load_words[i] = 16'hffff;
    $readmemh(path, load_words);
    if (load_words[expected - 1] == 16'hffff || (expected < MAX_SAMPLES && load_words[expected] != 16'hffff)) begin
      fail($sformatf("%s is missing or does not hold %0d lines", path, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // the bench's own coder must agree with the case files, because CTUs coded with a
  // configuration the case did not use are checked against it
  function automatic void check_model_against_case();
    int slot;
    slot = 0;
    for (int lane = 0; lane < MAX_LANES; lane++)
      for (int ctu = 0; ctu < ctu_count; ctu++) begin
        int first;
        first = ctu_beat_start[lane][ctu];
        model_ctu(lane, lane, ctu, case_config(lane, ctu), slot, 0);
        for (int number = 0; number < CTU_SAMPLES; number++)
          if (job_rec[lane][slot][0][number] != rec_mem[lane][ctu * CTU_SAMPLES + number][9:0] ||
              job_index[lane][slot][0][number] != index_mem[lane][ctu * CTU_SAMPLES + number][10:0]) begin
            fail($sformatf("bench coder and case %s differ: lane %0d CTU %0d sample %0d", case_name, lane, ctu, number));
            return;
          end
        if (job_beats[lane][slot][0] != ctu_beat_start[lane][ctu + 1] - first) begin
          fail($sformatf("bench coder and case %s differ: lane %0d CTU %0d has %0d beats, case %0d", case_name,
                         lane, ctu, job_beats[lane][slot][0], ctu_beat_start[lane][ctu + 1] - first));
          return;
        end
        for (int b = 0; b < job_beats[lane][slot][0]; b++)
          if (!same_beat(beat_mem[lane][first + b], job_beat[lane][slot][0][b])) begin
            fail($sformatf("bench coder and case %s differ: lane %0d CTU %0d beat %0d", case_name, lane, ctu, b));
            return;
          end
      end
  endfunction

  // expected CTUs

  function automatic void open_job(int lane);
    int slot;
    int src;
    config_t wanted;
    if (next_job[lane] - rec_job[lane] >= JOB_SLOTS || next_job[lane] - beat_job[lane] >= JOB_SLOTS) begin
      fail($sformatf("lane %0d: more than %0d CTUs in flight, outputs are missing", lane, JOB_SLOTS));
      return;
    end
    slot = next_job[lane] % JOB_SLOTS;
    src = lane_ctu[lane] % ctu_count;
    wanted = case_config(lane, lane_ctu[lane]);
    job_ctu[lane][slot] = lane_ctu[lane];
    job_source[lane][slot] = lane_source[lane];
    job_cands[lane][slot] = core_cands;
    job_group[lane][slot] = lane_group[lane];
    lane_group[lane] = -1;
    job_reported[lane][slot] = 1'b0;
    job_rec_ptr[lane][slot] = 0;
    job_beat_ptr[lane][slot] = 0;
    job_held[lane][slot] = 1'b0;
    if (job_group[lane][slot] >= 0) begin
      group_edge[job_group[lane][slot]][lane] = $realtime + clk_period / 2.0;
      group_ctu[job_group[lane][slot]][lane] = lane_ctu[lane];
    end
    for (int cand = 0; cand < core_cands; cand++) begin
      job_cfg[lane][slot][cand] = core_cfg[cand];
      job_num[lane][slot][cand] = core_num[cand];
      job_match[lane][slot][cand] = 1'b1;
      if (core_cfg[cand] == wanted) case_ctu(lane, lane_source[lane], src, slot, cand);
      else model_ctu(lane, lane_source[lane], src, core_cfg[cand], slot, cand);
    end
    job_match[lane][slot][1] = core_cands > 1;
    next_job[lane]++;
    active_numbers[lane] = '0;
    for (int cand = 0; cand < core_cands; cand++) active_numbers[lane][core_num[cand]] = 1'b1;
  endfunction

  function automatic void job_mismatch(int lane, int slot, string what);
    if (job_match[lane][slot][0] || job_match[lane][slot][1]) return;
    if (job_reported[lane][slot]) return;
    job_reported[lane][slot] = 1'b1;
    fail($sformatf("lane %0d CTU %0d (%s%s): %s", lane, job_ctu[lane][slot],
                   job_cands[lane][slot] > 1 ? $sformatf("configuration number %0d or %0d", job_num[lane][slot][0], job_num[lane][slot][1])
                                             : $sformatf("configuration number %0d, %s", job_num[lane][slot][0], config_text(job_cfg[lane][slot][0])),
                   job_held[lane][slot] ? ", first sample held across the core reset release" : "", what));
  endfunction

  // reconstructed samples

  task automatic check_rec(int lane);
    logic value_bit;
    logic [9:0] data;
    int slot;
    int ptr;
    int latency;
    int raw;
    int sample;
    int bound;
    string text;
    value_bit = rec_valid[lane];
    data = rec_data[10*lane +: 10];
    if (value_bit === 1'b1) begin
      recs_total++;
      progress_cycle = cycle;
      if (rec_job[lane] == next_job[lane]) begin
        fail($sformatf("lane %0d: rec_valid with no sample in flight (rec_data %0d)", lane, data));
        return;
      end
      slot = rec_job[lane] % JOB_SLOTS;
      ptr = job_rec_ptr[lane][slot];
      if (ring_read[lane] == ring_write[lane]) fail($sformatf("lane %0d: rec_valid before the sample was accepted", lane));
      else begin
        latency = advance_count[lane] - ring_advance[lane][ring_read[lane] % RING];
        raw = cycle - ring_cycle[lane][ring_read[lane] % RING];
        ring_read[lane]++;
        if (latency != LATENCY)
          fail($sformatf("lane %0d sample %0d of CTU %0d: latency %0d advancing cycles (%0d cycles), expected %0d",
                         lane, ptr, job_ctu[lane][slot], latency, raw, LATENCY));
        if (latency_seen < 0) latency_seen = latency;
        if (raw > latency_raw_max) latency_raw_max = raw;
      end
      if ($isunknown(data)) fail($sformatf("lane %0d: rec_data unknown with rec_valid", lane));
      text = "";
      for (int cand = 0; cand < 2; cand++)
        if (job_match[lane][slot][cand] && job_rec[lane][slot][cand][ptr] != data) begin
          job_match[lane][slot][cand] = 1'b0;
          if (text == "") text = $sformatf("rec_data of sample %0d is %0d, expected %0d", ptr, data, job_rec[lane][slot][cand][ptr]);
        end
      job_mismatch(lane, slot, text);
      sample = int'(in_mem[job_source[lane][slot]][(job_ctu[lane][slot] % ctu_count) * CTU_SAMPLES + ptr][9:0]);
      bound = int'(job_cfg[lane][slot][job_match[lane][slot][0] ? 0 : (job_match[lane][slot][1] ? 1 : 0)].bound[sample_comp(ptr)]);
      if (int'(data) > sample + bound || int'(data) < sample - bound)
        fail($sformatf("lane %0d CTU %0d sample %0d: rec_data %0d is more than m = %0d from the input %0d",
                       lane, job_ctu[lane][slot], ptr, data, bound, sample));
      job_rec_ptr[lane][slot] = ptr + 1;
      if (ptr + 1 == CTU_SAMPLES) rec_job[lane]++;
      rec_seen[lane] = 1'b1;
      rec_last[lane] = data;
    end else if (value_bit !== 1'b0) begin
      fail($sformatf("lane %0d: rec_valid is unknown", lane));
    end else if (check_idle_rec && rec_seen[lane] && data !== rec_last[lane]) begin
      fail($sformatf("lane %0d: rec_data changed from %0d to %0d while rec_valid was low", lane, rec_last[lane], data));
      rec_last[lane] = data;
    end
  endtask

  // compressed beats

  task automatic check_beat(int lane, logic [131:0] beat);
    int slot;
    int ptr;
    string text;
    int unit;
    beats_total++;
    progress_cycle = cycle;
    if (beat_job[lane] == next_job[lane]) begin
      fail($sformatf("lane %0d: beat with no CTU in flight (unit %0d last %0d)", lane, beat[130:128], beat[131]));
      return;
    end
    slot = beat_job[lane] % JOB_SLOTS;
    ptr = job_beat_ptr[lane][slot];
    text = "";
    for (int cand = 0; cand < 2; cand++)
      if (job_match[lane][slot][cand]) begin
        if (ptr >= job_beats[lane][slot][cand]) begin
          job_match[lane][slot][cand] = 1'b0;
          if (text == "") text = $sformatf("beat %0d is one too many (%0d expected)", ptr, job_beats[lane][slot][cand]);
        end else if (!same_beat(job_beat[lane][slot][cand][ptr], beat)) begin
          job_match[lane][slot][cand] = 1'b0;
          if (text == "")
            text = $sformatf("beat %0d is last %0d unit %0d data %032h, expected last %0d unit %0d data %032h", ptr,
                             beat[131], beat[130:128], beat[127:0], job_beat[lane][slot][cand][ptr][131],
                             job_beat[lane][slot][cand][ptr][130:128], job_beat[lane][slot][cand][ptr][127:0]);
        end
      end
    job_mismatch(lane, slot, text);
    job_beat_ptr[lane][slot] = ptr + 1;

    if (!beat[131]) begin
      unit = int'(beat[130:128]);
      if (unit_fill[lane][unit] + 128 > UNIT_BITS) fail($sformatf("lane %0d unit %0d: stream longer than %0d bits", lane, unit, UNIT_BITS));
      else begin
        for (int b = 0; b < 128; b++) unit_stream[lane][unit][unit_fill[lane][unit] + b] = beat[127 - b];
        unit_fill[lane][unit] += 128;
      end
    end else begin
      finish_stream(lane, slot, beat);
      beat_job[lane]++;
    end
  endtask

  // decodes each unit's stream of one CTU back to mapped indices
  task automatic finish_stream(int lane, int slot, logic [131:0] trailer);
    int cand;
    int length;
    int pos;
    int total;
    int count;
    int k;
    int zeros;
    int index;
    int width;
    int height;
    int number;
    bit bad;
    int carried;
    bit matched;

    // the data picks the candidate and the trailer must carry that candidate's number
    carried = trailer_number(trailer);
    matched = job_match[lane][slot][0] || job_match[lane][slot][1];
    cand = -1;
    for (int c = 0; c < 2; c++)
      if (cand < 0 && job_match[lane][slot][c] && job_num[lane][slot][c] == carried) cand = c;
    if (cand < 0) begin
      cand = job_match[lane][slot][0] ? 0 : (job_match[lane][slot][1] ? 1 : 0);
      if (matched)
        fail($sformatf("lane %0d CTU %0d: trailer carries configuration number %0d, the data matched configuration number %0d",
                       lane, job_ctu[lane][slot], carried, job_num[lane][slot][cand]));
    end
    if (matched) check_named(lane, slot, cand, carried);
    if (job_beat_ptr[lane][slot] != job_beats[lane][slot][cand] && !job_reported[lane][slot])
      fail($sformatf("lane %0d CTU %0d: trailer after %0d beats, expected %0d", lane, job_ctu[lane][slot],
                     job_beat_ptr[lane][slot], job_beats[lane][slot][cand]));
    for (int u = 0; u < 8; u++) begin
      length = int'(trailer[16*u +: 15]);
      bad = 1'b0;
      if (unit_fill[lane][u] != ((length + 127) / 128) * 128) begin
        fail($sformatf("lane %0d CTU %0d unit %0d: %0d beats for a stream of %0d bits", lane, job_ctu[lane][slot], u,
                       unit_fill[lane][u] / 128, length));
        bad = 1'b1;
      end
      for (int b = length; b < unit_fill[lane][u] && !bad; b++)
        if (unit_stream[lane][u][b]) begin
          fail($sformatf("lane %0d CTU %0d unit %0d: padding bit %0d is not zero", lane, job_ctu[lane][slot], u, b));
          bad = 1'b1;
        end
      pos = 0;
      for (int comp = 0; comp < 3 && !bad; comp++) begin
        total = 4;
        count = 1;
        width = comp == 0 ? 64 : 32;
        height = comp == 0 ? 8 : 4;
        for (int n = 0; n < width * height && !bad; n++) begin
          k = rice_parameter(total, count);
          zeros = 0;
          while (zeros < 16 && pos < length && !unit_stream[lane][u][pos]) begin
            zeros++;
            pos++;
          end
          if (zeros < 16) pos++;
          index = 0;
          for (int b = 0; b < (zeros < 16 ? k : 11); b++) begin
            index = (index << 1) | (pos < length ? int'(unit_stream[lane][u][pos]) : 0);
            pos++;
          end
          if (zeros < 16) index = index | (zeros << k);
          if (pos > length) begin
            fail($sformatf("lane %0d CTU %0d unit %0d: stream of %0d bits ends inside codeword %0d", lane,
                           job_ctu[lane][slot], u, length, n));
            bad = 1'b1;
          end else begin
            number = comp_base(comp) + n * 8 + u;
            if (index != int'(job_index[lane][slot][cand][number])) begin
              fail($sformatf("lane %0d CTU %0d unit %0d: decoded index %0d of sample %0d, expected %0d", lane,
                             job_ctu[lane][slot], u, index, number, job_index[lane][slot][cand][number]));
              bad = 1'b1;
            end
          end
          rice_update(total, count, index);
        end
      end
      if (!bad && pos != length)
        fail($sformatf("lane %0d CTU %0d unit %0d: %0d bits left after the last codeword", lane, job_ctu[lane][slot], u, length - pos));
      unit_fill[lane][u] = 0;
    end
    if (job_held[lane][slot] && lane == 0)
      $display("lane 0 CTU %0d, started at a core reset release: trailer number %0d", job_ctu[lane][slot], carried);
    if (job_group[lane][slot] >= 0) begin
      group_outcome[job_group[lane][slot]][lane] = matched ? cand : -1;
      group_number[job_group[lane][slot]][lane] = carried;
      group_right[job_group[lane][slot]][lane] = matched && named_right[lane];
      if (group_lost[job_group[lane][slot]] && matched && named_right[lane])
        $display("AHB reset %0d took the CONFIG read of its APPLY: lane %0d trailer number %0d names the configuration that coded its CTU in firmware's table",
                 job_group[lane][slot], lane, carried);
      else if (group_lost[job_group[lane][slot]])
        $display("AHB reset %0d took the CONFIG read of its APPLY: lane %0d trailer number %0d does not name the configuration that coded its CTU in firmware's table",
                 job_group[lane][slot], lane, carried);
    end
  endtask

  // firmware decodes every CTU with the entry of its trailer's number
  function automatic void check_named(int lane, int slot, int cand, int carried);
    named_number[lane] = carried;
    named_cfg[lane] = firmware_table[carried];
    coded_cfg[lane] = job_cfg[lane][slot][cand];
    named_right[lane] = firmware_known[carried] && firmware_table[carried] == job_cfg[lane][slot][cand];
    if (named_right[lane]) return;
    if (!firmware_known[carried])
      fail($sformatf("lane %0d CTU %0d: trailer number %0d is not in firmware's table", lane, job_ctu[lane][slot], carried));
    else
      fail($sformatf("lane %0d CTU %0d: trailer number %0d names %s in firmware's table, the CTU was coded with %s", lane,
                     job_ctu[lane][slot], carried, config_text(firmware_table[carried]), config_text(job_cfg[lane][slot][cand])));
  endfunction

  // core reset: everything in flight is dropped and each lane restarts its CTU

  function automatic void core_flush();
    for (int i = 0; i < MAX_LANES; i++) begin
      rec_job[i] = next_job[i];
      beat_job[i] = next_job[i];
      ring_read[i] = ring_write[i];
      for (int u = 0; u < 8; u++) unit_fill[i][u] = 0;
      lane_restart[i] = lanes_go && lane_ctu[i] < ctu_runs;
      lane_take_any[i] = lane_restart[i];
      lane_group[i] = -1;
      lane_pos[i] = 0;
      if (lanes_go) lane_delay[i] = 0;
      if (in_ctu[i]) active_change[i] = $realtime + 5.0 * clk_period;
      in_ctu[i] = 1'b0;
      rec_seen[i] = 1'b0;
      if (tag_count[i] % 8 != 0) tag_event[i] = $realtime + 5.0 * clk_period;
      tag_count[i] = 0;
      stall_run[i] = 0;
      arb_since[i] = ARB_NONE;
      active_numbers[i] = 256'd1;
      ended_numbers[i] = 256'd1;
      freed_numbers[i] = '0;
    end
    free_numbers = 256'd2;
    if (arb_on && arb_len > arb_longest) arb_longest = arb_len;
    arb_on = 1'b0;
    order_last = -1;
    order_beats = 0;
    order_known[0] = '0;
    order_known[1] = '0;
    for (int i = 0; i < MAX_LANES; i++) reset_beats[i] = 0;
    cmp_hold_prev = 1'b0;
    cmp_idle_prev = 1'b0;
    core_cands = 1;
    core_cfg[0] = '0;
    core_num[0] = 0;
    core_resets++;
  endfunction

  // every lane has finished the CTU before this one
  function automatic bit all_reached(int ctu);
    for (int i = 0; i < lanes; i++)
      if (lane_ctu[i] < ctu) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit may_start(int lane);
    if (!lanes_go || lane_ctu[lane] >= ctu_runs || lane_delay[lane] > 0 || apply_lock) return 1'b0;
    if (core_cands == 0 || $realtime < lane_start_time[lane]) return 1'b0;
    if (lane_ctu[lane] >= held_from)
      return held_lane == lane && lane_ctu[lane] < held_limit && core_cands == 1 && core_cfg[0] == case_config(lane, lane_ctu[lane]);
    if (lane_ctu[lane] >= sync_from && !all_reached(lane_ctu[lane])) return 1'b0;
    if (lane_take_any[lane] || hold_starts) return 1'b1;
    return core_cands == 1 && core_cfg[0] == case_config(lane, lane_ctu[lane]);
  endfunction

  // The registers run adds wrong unit tags on lane 0, more than eight in a CTU, so that the
  // Gray count of tag errors wraps. Tags do not change the coding.
  function automatic logic [15:0] driven_word(int lane);
    logic [15:0] word;
    word = in_mem[lane_source[lane]][(lane_ctu[lane] % ctu_count) * CTU_SAMPLES + lane_pos[lane]];
    if (inject_tags && lane == 0 && lane_pos[lane] % 256 == 128) word[12:10] = word[12:10] ^ 3'b101;
    // With four lanes, the core reset run gives lane i 2, 4 or 6 tag errors early in CTU 0, so
    // that each core reset finds a Gray count that is not zero and must set TAGERR.
    if (reset_tags && lane_ctu[lane] == 0 && lane_pos[lane] % 256 == 128 && lane_pos[lane] < 256 * (2 + 2 * (lane % 3)))
      word[12:10] = word[12:10] ^ 3'b011;
    return word;
  endfunction

  // one sample accepted at the coming rising edge
  function automatic void accept(int lane);
    logic [15:0] word;
    int number;
    int comp;
    word = driven_word(lane);
    number = lane_pos[lane];
    if (number == 0) begin
      open_job(lane);
      lane_take_any[lane] = 1'b0;
      lane_restart[lane] = 1'b0;
      if (hold_starts) lane_start_time[lane] = NEVER;
      in_ctu[lane] = 1'b1;
      active_change[lane] = $realtime;
      ctu_first_cycle[lane] = cycle;
    end
    comp = sample_comp(number);
    if (int'(word[14:13]) != comp || int'(word[12:10]) != number % 8) begin
      tag_errors[lane]++;
      tag_count[lane]++;
      tag_event[lane] = $realtime + clk_period;
    end
    ring_cycle[lane][ring_write[lane] % RING] = cycle;
    ring_advance[lane][ring_write[lane] % RING] = advance_count[lane];
    ring_write[lane]++;
    if (ring_write[lane] - ring_read[lane] > RING) fail($sformatf("lane %0d: more than %0d samples without rec_valid", lane, RING));
    accepted_total++;
    progress_cycle = cycle;
    lane_pos[lane]++;
    if (lane_pos[lane] == CTU_SAMPLES) begin
      if (cycle - ctu_first_cycle[lane] + 1 > cycles_per_ctu) cycles_per_ctu = cycle - ctu_first_cycle[lane] + 1;
      if (lane_ctus_timed[lane] == 0 || cycle - ctu_first_cycle[lane] + 1 < lane_ctu_cycles_min[lane])
        lane_ctu_cycles_min[lane] = cycle - ctu_first_cycle[lane] + 1;
      if (cycle - ctu_first_cycle[lane] + 1 > lane_ctu_cycles_max[lane]) lane_ctu_cycles_max[lane] = cycle - ctu_first_cycle[lane] + 1;
      if (lane_ctu[lane] < held_from && cycle - ctu_first_cycle[lane] + 1 > steady_cycles_per_ctu)
        steady_cycles_per_ctu = cycle - ctu_first_cycle[lane] + 1;
      lane_ctus_timed[lane]++;
      freed_numbers[lane] = ended_numbers[lane];
      freed_time[lane] = $realtime;
      ended_numbers[lane] = active_numbers[lane];
      lane_pos[lane] = 0;
      lane_ctu[lane]++;
      in_ctu[lane] = 1'b0;
      active_change[lane] = $realtime;
      lane_delay[lane] = start_gap > 0 ? core_below(start_gap + 1) : 0;
      if (ready_mode == 2) begin
        cmp_force_low = 1'b1;
        force_cycles = 30 + core_below(170);
      end
    end
  endfunction

  // A stalled lane holds 16 or 17 beats. One beat released from 16 clears the stall, two are
  // needed from 17, and then both FIFO pointers were on the entry the merge takes next, which
  // is the lane's beat count since the core reset plus the two in the output buffer.
  function automatic bit held_ready();
    bit stalled;
    stalled = smp_ready[held_lane] === 1'b0;
    if (!stalled && held_releases > 0) begin
      if (held_releases == 2) begin
        held_full[held_lane]++;
        held_entries[held_lane][held_pointer] = 1'b1;
      end
      held_releases = 0;
    end
    if (held_wait < HELD_SETTLE) begin
      held_wait++;
      return 1'b0;
    end
    if (!stalled || cmp_valid !== 1'b1) return 1'b0;
    if (held_releases == 0) held_pointer = (reset_beats[held_lane] + 2) % FIFO_ENTRIES;
    held_releases++;
    held_wait = 0;
    return 1'b1;
  endfunction

  function automatic bit next_ready();
    if (held_step) return held_ready();
    if (steady) return 1'b1;
    if (cmp_force_low) begin
      if (force_cycles > 0) force_cycles--;
      else cmp_force_low = 1'b0;
      return 1'b0;
    end
    if (cmp_force_high > 0) begin
      cmp_force_high--;
      return 1'b1;
    end
    case (ready_mode)
      0: return 1'b1;
      1: return core_below(100) < 80;
      2: begin
        if (ready_phase <= 0) begin
          ready_phase_high = core_below(100) < 60;
          if (ready_phase_high) ready_phase = 1 + core_below(40);
          else if (core_below(10) == 0) ready_phase = 100 + core_below(500);
          else ready_phase = 1 + core_below(20);
        end
        ready_phase--;
        return ready_phase_high ? core_below(100) < 90 : 1'b0;
      end
      default: return core_below(100) < 92;
    endcase
  endfunction

  // clk side: drivers and checks, once a cycle at the falling edge

  always @(negedge clk) begin
    logic ready_now;
    logic [134:0] cmp_now;
    bit offer;
    logic [15:0] word;
    if (bench_ready && !finished) begin
      cycle++;
      if (cycle > cycle_limit) begin
        report_state();
        stop_run($sformatf("watchdog: %0d cycles without finishing", cycle_limit));
      end

      // reset phases
      if (!rst_n) begin
        if (core_phase != 1 && core_phase != 2) begin
          core_phase = 1;
          reset_cycles = 0;
          core_flush();
        end
        reset_cycles++;

        // At power-on rst_n has no falling edge, so a netlist started from random values
        // clears its reset synchronizer one edge later. Outputs are judged one cycle later then.
        if (reset_cycles >= VALID_DROP + (core_resets == 1 ? 1 : 0)) core_phase = 2;
        if (reset_cycles >= READY_DROP)
          for (int i = 0; i < lanes; i++)
            if (smp_ready[i] !== 1'b0) fail($sformatf("lane %0d: smp_ready is %b %0d edges after rst_n fell", i, smp_ready[i], reset_cycles));
      end else if (core_phase == 1 || core_phase == 2) begin
        core_phase = 3;
        release_cycles = 0;
      end
      if (core_phase == 3) release_cycles++;

      // cmp_last has a reset and reads 0 from the reset until the first beat after it
      if (core_phase == 2 || core_phase == 3) cmp_last_reset = 1'b1;
      if (core_phase == 4 && cmp_valid === 1'b1) cmp_last_reset = 1'b0;
      if (cmp_last_reset && cmp_last !== 1'b0) fail($sformatf("cmp_last is %b with cmp_valid %b and no beat since the core reset", cmp_last, cmp_valid));

      if (core_phase == 2 || core_phase == 3) begin
        for (int i = 0; i < MAX_LANES; i++) begin
          if (smp_ready[i] === 1'b1 && core_phase == 2) fail($sformatf("lane %0d: smp_ready high during core reset", i));
          if (rec_valid[i] === 1'b1) fail($sformatf("lane %0d: rec_valid high during core reset", i));
          if (lanes > 0 && i < lanes && core_phase == 2 && smp_ready[i] !== 1'b0) fail($sformatf("lane %0d: smp_ready not low in reset", i));
        end
        if (cmp_valid === 1'b1) fail("cmp_valid high during core reset");
        if (lanes > 0 && cmp_valid !== 1'b0) fail("cmp_valid not low in reset");
      end
      release_edge = 1'b0;
      if (core_phase == 3) begin
        if (smp_ready[0] === 1'b1) begin
          release_edge = 1'b1;
          if (lanes == 0) begin
            while (lanes < MAX_LANES && smp_ready[lanes] === 1'b1) lanes++;
            lane_bits = lanes > 4 ? 3 : 2;
            $display("%0d lanes seen at smp_ready, released %0d cycles after rst_n", lanes, release_cycles);
            if (lanes < 3) stop_run("fewer than three lanes");
`ifdef DUT_EUKELADE4
            if (lanes != 4) stop_run($sformatf("%0d lanes seen at smp_ready of eukelade4, which has four", lanes));
`endif
            // the four-lane end burst is also met by the next CTU's first samples
            if (test_name == "endburst" && lanes >= 4 && ctu_count >= 3) begin
              ctu_runs = 3;
              cycle_limit = 8000 * (ctu_runs + 4) + 20000;
            end
            if (test_name == "endburst") begin
              held_from = ctu_runs;
              ctu_runs += HELD_TURNS;
              cycle_limit += 8000 * HELD_TURNS * lanes;
            end
          end
          for (int i = 0; i < lanes; i++)
            if (smp_ready[i] !== 1'b1) fail($sformatf("lane %0d: smp_ready rose later than lane 0 after reset", i));
          if (release_seen < 0) release_seen = release_cycles;
          else if (release_seen != release_cycles)
            fail($sformatf("smp_ready rose %0d cycles after rst_n, earlier %0d", release_cycles, release_seen));
          core_phase = 4;
        end else if (release_cycles > RELEASE_LIMIT) begin
          fail($sformatf("smp_ready still low %0d cycles after rst_n rose", release_cycles));
          core_phase = 4;
        end
      end

      // outputs
      if (core_phase == 4 && lanes > 0) begin
        for (int i = 0; i < lanes; i++) begin
          if (smp_ready[i] !== 1'b0 && smp_ready[i] !== 1'b1) fail($sformatf("lane %0d: smp_ready unknown", i));
          if (rec_valid[i] === 1'b1 && !ready_before[i]) fail($sformatf("lane %0d: rec_valid after a stalled cycle", i));
          if (smp_ready[i] === 1'b0 && cmp_idle_cycles > 6)
            fail($sformatf("lane %0d: smp_ready low with cmp_valid low for %0d cycles", i, cmp_idle_cycles));
          check_rec(i);
        end
      end
      for (int i = 0; i < MAX_LANES; i++) ready_before[i] = smp_ready[i] === 1'b1;
      if (cmp_valid === 1'b0 && core_phase == 4) cmp_idle_cycles++;
      else cmp_idle_cycles = 0;

      ready_now = next_ready();
      if (core_phase == 4 && lanes > 0) arbitration_cycle();
      if (core_phase == 4 && lanes > 0) begin
        cmp_now = {cmp_lane & (lane_bits == 3 ? 3'b111 : 3'b011), cmp_last, cmp_unit, cmp_data};
        if (cmp_hold_prev) begin
          if (cmp_valid !== 1'b1) fail("cmp_valid dropped while cmp_ready was low");
          else if (cmp_now !== cmp_prev) fail("cmp_* changed while cmp_valid was high and cmp_ready low");
        end
        if (cmp_valid === 1'b1) begin
          if ($isunknown(cmp_now)) fail("cmp_* unknown with cmp_valid");
          else if (ready_now) begin
            if (int'(cmp_now[134:132]) >= lanes) fail($sformatf("cmp_lane %0d is not a lane", cmp_now[134:132]));
            else begin
              arbitration_beat(int'(cmp_now[134:132]));
              check_beat(int'(cmp_now[134:132]), cmp_now[131:0]);
            end
          end
          cmp_idle_prev = 1'b0;
        end else if (cmp_valid !== 1'b0) begin
          fail("cmp_valid is unknown");
        end else begin
          if (check_idle_cmp && cmp_idle_prev && cmp_now !== cmp_idle_value) fail("cmp_* changed while cmp_valid was low");
          cmp_idle_prev = 1'b1;
          cmp_idle_value = cmp_now;
        end
        cmp_hold_prev = cmp_valid === 1'b1 && !ready_now;
        cmp_prev = cmp_now;
      end
      cmp_ready <= ready_now;

      // samples
      for (int i = 0; i < MAX_LANES; i++) begin
        offer = 1'b0;
        if (i < lanes && lanes_go && lane_ctu[i] < ctu_runs) begin
          if (core_phase == 2 || core_phase == 3) offer = lane_pos[i] == 0 && lane_restart[i] && $realtime >= lane_start_time[i];
          else if (core_phase == 4) begin
            if (lane_pos[i] == 0 && lane_delay[i] > 0) lane_delay[i]--;
            if ((lane_pos[i] != 0 || may_start(i)) && lane_pos[i] != sender_stop[i])
              offer = lane_restart[i] || bubble_percent == 0 || steady || core_below(100) >= bubble_percent;
          end
        end
        if (offer) begin
          word = driven_word(i);
          smp_valid[i] <= 1'b1;
          smp_data[10*i +: 10] <= word[9:0];
          smp_unit[3*i +: 3] <= word[12:10];
          smp_comp[2*i +: 2] <= word[14:13];
          if (core_phase == 4 && smp_ready[i] === 1'b1) begin
            if (release_edge && lane_restart[i] && lane_pos[i] == 0) held_release(i);
            accept(i);
            if (release_edge && lane_pos[i] == 1) job_held[i][(next_job[i] - 1) % JOB_SLOTS] = 1'b1;
          end
        end else begin
          smp_valid[i] <= 1'b0;
          smp_data[10*i +: 10] <= 10'(core_random());
          smp_unit[3*i +: 3] <= 3'(core_random());
          smp_comp[2*i +: 2] <= 2'(core_random());
        end
      end

      // advancing cycles and stalls
      if (core_phase == 4)
        for (int i = 0; i < lanes; i++) begin
          if (smp_ready[i] === 1'b1) begin
            advance_count[i]++;
            stall_run[i] = 0;
          end else if (lanes_go && held_on) begin
            stall_cycles[i]++;
            held_stalls[i]++;
          end else if (lanes_go) begin
            stall_cycles[i]++;
            if (lane_pos[i] < 200 && lane_ctu[i] > 0 && lane_ctu[i] <= MAX_CTUS + 4) ctu_stalls[i][lane_ctu[i] - 1]++;
            else mid_ctu_stalls[i]++;
            stall_run[i]++;
            if (stall_run[i] > stall_longest[i]) stall_longest[i] = stall_run[i];
          end
        end

      // watchdog on progress, quiet while a sender is stopped
      for (int i = 0; i < lanes; i++) if (lane_pos[i] == sender_stop[i]) progress_cycle = cycle;
      if (lanes_go && core_phase == 4 && cycle - progress_cycle > 5000) begin
        report_state();
        stop_run("no sample, reconstruction or beat for 5000 cycles: a deadlock");
      end
    end
  end

  // Merge arbitration. While every lane has beats waiting, the merge takes them in turn, one
  // beat a cycle (Eukelade-RFC interface, Compressed stream), so any LANES beats
  // in a row come from LANES different lanes and cmp_valid stays high. The bench knows that a
  // lane has beats waiting from its stall: a stalled lane holds at least 16 beats. The first
  // two beats after the condition starts can have been taken before it, from the output buffer.
  function automatic void arbitration_cycle();
    bit every;
    every = 1'b1;
    for (int i = 0; i < lanes; i++) begin
      if (smp_ready[i] === 1'b0) arb_since[i] = 0;
      if (arb_since[i] > ARB_TRUST) every = 1'b0;
    end
    if (!every) begin
      if (arb_on && arb_len > arb_longest) arb_longest = arb_len;
      arb_on = 1'b0;
    end else if (!arb_on) begin
      arb_on = 1'b1;
      arb_skip = 2;
      arb_len = 0;
      arb_windows++;
    end else if (cmp_valid !== 1'b1) begin
      fail($sformatf("cmp_valid is %b while all %0d lanes have beats waiting", cmp_valid, lanes));
    end
  endfunction

  function automatic void arbitration_beat(int lane);
    arb_since[lane] = arb_since[lane] >= ARB_NONE ? ARB_NONE : arb_since[lane] + 1;
    lane_beats[lane]++;
    reset_beats[lane]++;
    search_order(lane);
    if (!arb_on) return;
    if (arb_skip > 0) begin
      arb_skip--;
      return;
    end
    for (int k = 0; k < lanes - 1 && k < arb_len; k++)
      if (arb_hist[k] == lane)
        fail($sformatf("merge took lane %0d again after %0d beats while all %0d lanes had beats waiting (last beats from lanes%s)",
                       lane, k + 1, lanes, arbitration_history()));
    for (int k = MAX_LANES - 1; k > 0; k--) arb_hist[k] = arb_hist[k - 1];
    arb_hist[0] = lane;
    arb_len++;
    if (arb_len >= lanes) arb_checked++;
    if (arb_windows == 1 && arb_len <= ARB_SHOWN) arb_shown = $sformatf("%s %0d", arb_shown, lane);
    if (arb_trace && arb_len <= 3 * lanes) arb_traced = $sformatf("%s %0d", arb_traced, lane);
  endfunction

  // The merge takes the first lane with a beat waiting, upwards from the lane after the one it
  // took last. A beat is taken only after the beat two before it has left the output buffer, so
  // a lane known to have beats waiting when that beat was transferred still has at least
  // 16 - ARB_TRUST of them, and the search may not pass over it.
  function automatic void search_order(int lane);
    int previous;
    bit [MAX_LANES-1:0] known;
    previous = order_last < 0 ? lanes - 1 : order_last;
    if (order_beats >= 2) begin
      order_checked++;
      if (order_known[1] == MAX_LANES'((1 << lanes) - 1)) order_every++;
      for (int k = (previous + 1) % lanes; k != lane; k = (k + 1) % lanes)
        if (order_known[1][k]) begin
          fail($sformatf("merge took lane %0d after lane %0d and passed over lane %0d, which had beats waiting", lane,
                         previous, k));
          break;
        end
    end
    known = '0;
    for (int i = 0; i < lanes; i++) known[i] = arb_since[i] <= ARB_TRUST;
    order_known[1] = order_known[0];
    order_known[0] = known;
    order_last = lane;
    order_beats++;
  endfunction

  function automatic string arbitration_history();
    string text;
    text = "";
    for (int k = lanes - 2; k >= 0; k--) if (k < arb_len) text = $sformatf("%s %0d", text, arb_hist[k]);
    return text;
  endfunction

  // A lane that restarts offers the first sample of a CTU (unit 0, Y) through the reset, and
  // the DUT must take it at the first edge with smp_ready high.
  function automatic void held_release(int lane);
    held_expected++;
    if (smp_valid[lane] !== 1'b1 || smp_unit[3*lane +: 3] !== 3'd0 || smp_comp[2*lane +: 2] !== 2'd0) begin
      fail($sformatf("lane %0d: the first sample of the CTU was not held valid across the core reset release", lane));
      return;
    end
    held_accepted++;
    if (lane == 0)
      $display("%0.3f ns: first sample held across the core reset release, accepted at the first edge with smp_ready high",
               $realtime + clk_period / 2.0);
  endfunction

  function automatic void report_state();
    for (int i = 0; i < lanes; i++)
      $display("  lane %0d: CTU %0d sample %0d, smp_ready %b, CTUs open %0d rec %0d beats %0d, stall cycles %0d",
               i, lane_ctu[i], lane_pos[i], smp_ready[i], next_job[i], rec_job[i], beat_job[i], stall_cycles[i]);
    $display("  cmp_valid %b cmp_ready %b, core configuration candidates %0d, apply lock %b", cmp_valid, cmp_ready,
             core_cands, apply_lock);
  endfunction

  function automatic bit traffic_finished();
    if (!lanes_go || lanes == 0) return 1'b0;
    for (int i = 0; i < lanes; i++)
      if (lane_ctu[i] < ctu_runs || rec_job[i] != next_job[i] || beat_job[i] != next_job[i]) return 1'b0;
    return 1'b1;
  endfunction

  // AHB-Lite master: one pipelined sequence of transfers at a time

  int op_count;
  bit op_write [32];
  logic [11:0] op_addr [32];
  logic [31:0] op_wdata [32];
  bit op_sel [32];
  bit op_ready [32];
  logic [1:0] op_trans [32];
  bit op_reset [32];
  logic [31:0] op_rdata [32];
  real op_time [32];

  function automatic void op_clear();
    op_count = 0;
  endfunction

  function automatic void op_add(bit write, logic [11:0] addr, logic [31:0] data);
    op_write[op_count] = write;
    op_addr[op_count] = addr;
    op_wdata[op_count] = data;
    op_sel[op_count] = 1'b1;
    op_ready[op_count] = 1'b1;
    op_trans[op_count] = 2'b10;
    op_reset[op_count] = 1'b1;
    op_count++;
  endfunction

  function automatic void op_idle();
    op_add(1'b0, 12'(ahb_random()), 32'(ahb_random()));
    op_sel[op_count - 1] = ahb_random() % 2 == 0;
    op_trans[op_count - 1] = 2'b00;
  endfunction

  task automatic ahb_run();
    for (int k = 0; k <= op_count; k++) begin
      @(negedge hclk);
      if (k > 0) begin
        op_rdata[k-1] = hrdata;
        op_time[k-1] = $realtime - hclk_period / 2.0;
        hwdata <= op_write[k-1] ? op_wdata[k-1] : ahb_random();
      end else begin
        hwdata <= ahb_random();
      end
      if (k < op_count) begin
        hresetn <= op_reset[k];
        hsel <= op_sel[k];
        haddr <= op_addr[k];
        htrans <= op_trans[k];
        hwrite <= op_write[k];
        hsize <= 3'(ahb_random() % 3);
        hready <= op_ready[k];
      end else begin
        hsel <= ahb_random() % 2 == 0;
        haddr <= 12'(ahb_random());
        htrans <= 2'b00;
        hwrite <= ahb_random() % 2 == 0;
        hsize <= 3'd2;
        hready <= 1'b1;
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    op_clear();
    op_add(1'b1, addr, data);
    ahb_run();
    note_write(addr, data, op_time[0]);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    op_clear();
    op_add(1'b0, addr, 32'(ahb_random()));
    ahb_run();
    data = op_rdata[0];
    if (addr[11:2] == ADDR_STATUS[11:2]) check_status(data, op_time[0]);
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) fail($sformatf("%s: read %08h at %03h, expected %08h", what, data, addr, expected));
  endtask

  // bench copy of the staging registers, REFUSED and TAGERR clears
  function automatic void note_write(logic [11:0] addr, logic [31:0] data, real when);
    int offset;
    offset = int'({addr[11:2], 2'b00});
    if (offset >= 'h10 && offset <= 'h30) staging.weight[(offset - 'h10) / 4] = data[13:0];
    if (offset == 'h40) staging.bound = data[11:0];
    if (offset == 'h04) begin
      if (data[1]) begin
        refused_known = 1'b1;
        refused_value = 1'b0;
      end
      for (int i = 0; i < MAX_LANES; i++)
        if (data[16 + i]) tag_clear[i] = when + hclk_period;
    end
  endfunction

  function automatic real sync_margin();
    return 4.0 * clk_period + 4.0 * hclk_period + 2.0;
  endfunction

  // A STATUS bit whose source changed within the synchronizer delay is not judged.
  function automatic void check_status(logic [31:0] data, real when);
    real margin;
    margin = sync_margin();
    if ($isunknown(data)) begin
      fail($sformatf("STATUS read %08h has unknown bits", data));
      return;
    end
    if (when > pending_free_after && data[0]) fail("STATUS PENDING set with no APPLY in flight");
    if (refused_known && data[1] != refused_value) fail($sformatf("STATUS REFUSED is %0d, expected %0d", data[1], refused_value));
    if (data[7:2] != 0) fail($sformatf("STATUS reserved bits 7:2 read %02h", data[7:2]));
    for (int i = 0; i < 8; i++) begin
      if (i >= lanes) begin
        if (data[8 + i]) fail($sformatf("STATUS ACTIVE bit of missing lane %0d set", i));
        if (data[16 + i]) fail($sformatf("STATUS TAGERR bit of missing lane %0d set", i));
      end else begin
        if (active_change[i] < when - margin && data[8 + i] != in_ctu[i])
          fail($sformatf("STATUS ACTIVE lane %0d is %0d, lane is %s a CTU", i, data[8 + i], in_ctu[i] ? "inside" : "outside"));
        if (tag_event[i] > tag_clear[i] + margin && tag_event[i] < when - margin && !data[16 + i])
          fail($sformatf("STATUS TAGERR lane %0d is 0 after a tag error at %0.1f ns", i, tag_event[i]));
        if (tag_event[i] < tag_clear[i] - margin && data[16 + i])
          fail($sformatf("STATUS TAGERR lane %0d is 1 with no tag error since %0.1f ns", i, tag_clear[i]));
      end
    end
    if (config_recovering) check_reset_config(data, when);
    else if (int'(data[31:24]) != config_number)
      fail($sformatf("STATUS CONFIG reads %0d, expected %0d from the last accepted APPLY", data[31:24], config_number));
  endfunction

  // After an AHB reset CONFIG reads 0 up to the first cycle in which PENDING reads 0 and then
  // the core's next number. A read that does not directly follow one with PENDING 1 can come
  // after that first cycle, so it may show either.
  function automatic void check_reset_config(logic [31:0] data, real when);
    bit [255:0] allowed;
    int shown;
    shown = int'(data[31:24]);
    allowed = 256'd1;
    if (when > reset_free_time + 0.01) allowed = reset_numbers;
    else if (!data[0] && when > reset_pending_time + 1.5 * hclk_period) allowed |= reset_numbers;
    if (!allowed[shown])
      fail($sformatf("STATUS %08h after an AHB reset, expected CONFIG %s", data, number_list(allowed)));
    if (data[0]) reset_pending_time = when;
    else if (reset_free_time > when) reset_free_time = when;
    if (shown != 0 || when > reset_free_time + 0.01) begin
      config_number = shown;
      config_recovering = 1'b0;
    end
  endfunction

  task automatic wait_not_pending(string what);
    logic [31:0] data;
    int polls;
    pending_free_after = 1.0e12;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, data);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0]) fail({"PENDING stays set ", what});
    pending_free_after = $realtime;
  endtask

  task automatic write_staging(config_t cfg);
    op_clear();
    for (int j = 0; j < 9; j++) op_add(1'b1, ADDR_WEIGHT + 12'(4 * j), {18'(ahb_random()), cfg.weight[j]});
    op_add(1'b1, ADDR_BOUND, {20'(ahb_random()), cfg.bound});
    ahb_run();
    staging = cfg;
  endtask

  // lanes stop at CTU starts while the core's next configuration is changing
  task automatic lock_starts();
    apply_lock = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  // an accepted APPLY takes the number at which the next free number rests
  function automatic void take_number(int number, config_t applied);
    if (number == 0 || !free_numbers[number])
      fail($sformatf("STATUS CONFIG reads %0d after an accepted APPLY, expected %s", number, number_list(free_numbers)));
    config_number = number;
    free_numbers = '0;
    free_numbers[number] = 1'b1;
    firmware_table[number] = applied;
    firmware_known[number] = 1'b1;
  endfunction

  // The copy of number given and the search for the next free number lie between the end of
  // the APPLY data phase and PENDING = 0, so a lane that ended a CTU in that time may still
  // hold its older number, and a lane with two candidates holds one of them.
  function automatic void lane_numbers(output bit [255:0] used, output bit [255:0] maybe);
    used = '0;
    maybe = '0;
    for (int i = 0; i < lanes; i++) begin
      if ($countones(active_numbers[i]) == 1) used |= active_numbers[i];
      else maybe |= active_numbers[i];
      if ($countones(ended_numbers[i]) == 1) used |= ended_numbers[i];
      else maybe |= ended_numbers[i];
      if (freed_time[i] >= last_apply_end - 2.0 * clk_period) maybe |= freed_numbers[i];
    end
  endfunction

  // The next free number moves only when the copy puts the number it rests on into use, so a
  // request from before a core reset copied after the release leaves it at 1 unless it carries
  // 1. Without sure the copy may not have happened.
  function automatic void move_free_number(int given, bit sure);
    bit [255:0] used;
    bit [255:0] maybe;
    bit [255:0] rest;
    int number;
    if (!free_numbers[given]) return;
    lane_numbers(used, maybe);
    if (sure) used[given] = 1'b1;
    else maybe[given] = 1'b1;
    maybe &= ~used;
    rest = free_numbers;
    rest[given] = !sure;
    number = given;
    for (int step = 0; step < 255; step++) begin
      number = next_number(number);
      if (used[number]) continue;
      rest[number] = 1'b1;
      if (!maybe[number]) break;
    end
    free_numbers = rest;
  endfunction

  // APPLY and a STATUS read in the next cycle, optionally followed by a staging write and a
  // second APPLY while the first is pending. With timed, STATUS is read in every cycle after
  // the APPLY, and counting the edge that ends the APPLY data phase as edge 0, read k shows
  // the registers after edge k - 1.
  task automatic apply_now(bit refuse, logic [13:0] changed, bit timed = 1'b0);
    int edge_seen;
    bit rated;
    bit [255:0] used;
    bit [255:0] maybe;
    rated = clk_period > 1.175 && clk_period < 1.177 && hclk_period == 2.5;
    pending_free_after = 1.0e12;
    op_clear();
    op_add(1'b1, ADDR_APPLY, 32'h1 | (ahb_random() & 32'hffff_fffe));
    op_add(1'b0, ADDR_STATUS, 32'h0);
    if (refuse) begin
      op_add(1'b1, ADDR_WEIGHT, {18'd0, changed});
      op_add(1'b1, ADDR_APPLY, 32'h1);
      op_add(1'b0, ADDR_STATUS, 32'h0);
    end else if (timed) begin
      for (int k = 0; k < TIMED_READS; k++) op_add(1'b0, ADDR_STATUS, 32'h0);
    end
    ahb_run();
    last_apply_end = op_time[0] + hclk_period;
    take_number(int'(op_rdata[1][31:24]), staging);
    check_status(op_rdata[1], op_time[1]);
    if (!op_rdata[1][0]) fail("PENDING not set in the cycle after APPLY");

    // a copy after which the next free number passes over numbers in use can hold PENDING longer
    lane_numbers(used, maybe);
    if ((used | maybe) & (256'd1 << next_number(config_number))) rated = 1'b0;
    if (timed && !refuse) begin
      edge_seen = TIMED_READS + 1;
      for (int k = TIMED_READS + 1; k >= 2; k--) begin
        check_status(op_rdata[k], op_time[k]);
        if (!op_rdata[k][0]) edge_seen = k - 1;
      end
      pending_edges[edge_seen]++;
      pending_timed++;
      if (rated && (edge_seen < 6 || edge_seen > 7))
        fail($sformatf("PENDING reads 0 from hclk edge %0d after the end of the APPLY data phase, expected edge 6 or 7",
                       edge_seen));
    end
    if (refuse) begin
      staging.weight[0] = changed;
      refused_known = 1'b1;
      refused_value = 1'b1;
      check_status(op_rdata[4], op_time[4]);
      if (!op_rdata[4][1]) fail("APPLY while PENDING did not set REFUSED");
    end
  endtask

  // variant 1 applies a decoy first, variant 2 adds a refused APPLY
  task automatic apply_config(config_t cfg, int variant);
    config_t decoy;
    lock_starts();
    core_cands = 0;
    if (variant == 1) begin
      decoy.weight = ~cfg.weight;
      decoy.bound = ~cfg.bound;
      write_staging(decoy);
      apply_now(1'b0, '0);
      wait_not_pending("after the first of two APPLYs");
      move_free_number(config_number, 1'b1);
    end
    write_staging(cfg);
    if (variant == 1) $display("%0.1f ns: APPLY of %s after a decoy", $realtime, config_name(cfg));
    else if (variant == 2) $display("%0.1f ns: APPLY of %s, then a refused APPLY", $realtime, config_name(cfg));
    else $display("%0.1f ns: APPLY of %s", $realtime, config_name(cfg));
    apply_now(variant == 2, ~cfg.weight[0]);
    wait_not_pending("after APPLY");
    move_free_number(config_number, 1'b1);
    if (variant == 2) begin
      // only a one in bit 1 clears REFUSED
      ahb_write(ADDR_STATUS, 32'hfffd_fffd);
      status_poll();
      ahb_write(ADDR_STATUS, 32'h0000_0002);
      status_poll();
      ahb_write(ADDR_WEIGHT, {18'd0, cfg.weight[0]});
    end
    core_cfg[0] = cfg;
    core_num[0] = config_number;
    core_cands = 1;
    apply_lock = 1'b0;
  endtask

  // a run of accepted APPLYs of the staging registers, every fifth with a refused one after it
  task automatic apply_many(int count);
    int wrap_at;
    int previous;
    lock_starts();
    core_cands = 0;
    wrap_at = -1;
    for (int k = 0; k < count; k++) begin
      previous = config_number;
      apply_now(k % 5 == 2, staging.weight[0], test_name == "registers");
      if (config_number >= 254 || (config_number < previous && k > 0))
        $display("%0.1f ns: APPLY %0d of the run, CONFIG reads %0d", $realtime, k + 1, config_number);
      if (config_number < previous && k > 0) wrap_at = k;
      wait_not_pending("in a run of APPLYs");
      move_free_number(config_number, 1'b1);
      if (k % 5 == 2) ahb_write(ADDR_STATUS, 32'h0000_0002);

      // CONFIG is read-only
      if (k % 37 == 11) begin
        ahb_write(ADDR_STATUS, 32'hff00_0000);
        status_poll();
      end
    end
    core_cfg[0] = staging;
    core_num[0] = config_number;
    core_cands = 1;
    apply_lock = 1'b0;
    if (count >= 255 && wrap_at < 0) fail($sformatf("%0d accepted APPLYs and CONFIG never wrapped from 255 to a lower number", count));
  endtask

  // A lane waiting at a CTU start gets its configuration applied. With early_apply, the next
  // CTU's configuration is applied on every other CTU while every lane is inside a CTU.
  int apply_variant_next;

  task automatic schedule_configuration();
    int want;
    bit waiting_current;
    bit all_inside;
    config_t needed;
    if (apply_block || core_cands != 1 || !lanes_go) return;
    want = -1;
    waiting_current = 1'b0;
    all_inside = 1'b1;
    for (int i = 0; i < lanes; i++) begin
      if (lane_ctu[i] >= ctu_runs) continue;
      if (lane_pos[i] == 0) begin
        all_inside = 1'b0;
        if (lane_take_any[i] || case_config(i, lane_ctu[i]) == core_cfg[0]) waiting_current = 1'b1;
        else if (want < 0) want = i;
      end
    end
    if (want >= 0 && !waiting_current) begin
      needed = case_config(want, lane_ctu[want]);
      apply_config(needed, early_apply ? apply_variant_next : 0);
      apply_variant_next = (apply_variant_next + 1) % 3;
    end else if (early_apply && all_inside && lane_ctu[0] % 2 == 0 && lane_ctu[0] + 1 < ctu_runs) begin
      needed = case_config(0, lane_ctu[0] + 1);
      if (needed != core_cfg[0]) begin
        apply_config(needed, apply_variant_next);
        apply_variant_next = (apply_variant_next + 1) % 3;
      end
    end
  endtask

  // register file at reset and after writes

  task automatic check_register_file(bit full);
    logic [31:0] data;
    logic [31:0] pattern [10];
    ahb_expect(ADDR_ID, ID_BASE + 32'(lanes), "ID");
    ahb_expect(ADDR_ID + 12'h3, ID_BASE + 32'(lanes), "ID with haddr[1:0] = 3");
    for (int j = 0; j < 9; j++) ahb_expect(ADDR_WEIGHT + 12'(4 * j), 32'h0, $sformatf("WEIGHT %0d at reset", j));
    ahb_expect(ADDR_BOUND, 32'h0, "BOUND at reset");
    ahb_expect(ADDR_APPLY, 32'h0, "APPLY reads 0");
    ahb_read(ADDR_STATUS, data);
    if (data[1:0] != 0 || data[31:16] != 0) fail($sformatf("STATUS %08h at reset", data));
    if (!full) return;

    // every staging bit, high and low
    for (int round = 0; round < 3; round++) begin
      op_clear();
      for (int j = 0; j < 10; j++) begin
        pattern[j] = round == 0 ? 32'hffff_ffff : (round == 1 ? 32'h0000_0000 : ahb_random());
        op_add(1'b1, j < 9 ? ADDR_WEIGHT + 12'(4 * j) : ADDR_BOUND, pattern[j]);
      end
      for (int j = 0; j < 10; j++) op_add(1'b0, j < 9 ? ADDR_WEIGHT + 12'(4 * j) : ADDR_BOUND, 32'h0);
      ahb_run();
      for (int j = 0; j < 10; j++) begin
        logic [31:0] expected;
        expected = j < 9 ? {18'd0, pattern[j][13:0]} : {20'd0, pattern[j][11:0]};
        if (op_rdata[10 + j] !== expected)
          fail($sformatf("register %03h read %08h after writing %08h", op_addr[10 + j], op_rdata[10 + j], pattern[j]));
      end
    end
    for (int j = 0; j < 9; j++) staging.weight[j] = pattern[j][13:0];
    staging.bound = pattern[9][11:0];

    // accesses that are not taken
    op_clear();
    op_add(1'b1, ADDR_WEIGHT, 32'h0000_1234);
    op_sel[0] = 1'b0;
    op_add(1'b1, ADDR_WEIGHT + 12'h4, 32'h0000_1235);
    op_ready[1] = 1'b0;
    op_add(1'b1, ADDR_WEIGHT + 12'h8, 32'h0000_1236);
    op_trans[2] = 2'b00;
    op_add(1'b1, ADDR_WEIGHT + 12'hc, 32'h0000_1237);
    op_trans[3] = 2'b01;
    op_add(1'b1, ADDR_ID, 32'h1234_5678);
    op_add(1'b1, 12'h00c, 32'hffff_ffff);
    op_add(1'b1, 12'h034, 32'hffff_ffff);
    op_add(1'b1, 12'h044, 32'hffff_ffff);
    op_add(1'b1, 12'hffc, 32'hffff_ffff);
    op_add(1'b1, ADDR_APPLY, 32'hffff_fffe);
    ahb_run();
    for (int j = 0; j < 4; j++)
      ahb_expect(ADDR_WEIGHT + 12'(4 * j), {18'd0, staging.weight[j]}, $sformatf("WEIGHT %0d after an access that is not taken", j));
    ahb_expect(ADDR_ID, ID_BASE + 32'(lanes), "ID after a write");
    ahb_expect(12'h00c, 32'h0, "unmapped 00c");
    ahb_expect(12'h034, 32'h0, "unmapped 034");
    ahb_expect(12'h03c, 32'h0, "unmapped 03c");
    ahb_expect(12'h044, 32'h0, "unmapped 044");
    ahb_expect(12'h800, 32'h0, "unmapped 800");
    ahb_expect(12'hffc, 32'h0, "unmapped ffc");
    ahb_read(ADDR_STATUS, data);
    if (data[0]) fail("APPLY with bit 0 clear set PENDING");

    // haddr[1:0] ignored, and a read in the cycle after a write sees the new value
    op_clear();
    op_add(1'b1, ADDR_BOUND + 12'h3, 32'h0000_0a5c);
    op_add(1'b0, ADDR_BOUND + 12'h1, 32'h0);
    op_add(1'b1, ADDR_WEIGHT + 12'h20, 32'h0000_2aaa);
    op_add(1'b0, ADDR_WEIGHT + 12'h20, 32'h0);
    op_add(1'b1, ADDR_WEIGHT + 12'h20, 32'h0000_1555);
    op_add(1'b0, ADDR_WEIGHT + 12'h20, 32'h0);
    ahb_run();
    if (op_rdata[1] !== 32'h0000_0a5c) fail($sformatf("BOUND read %08h in the cycle after writing 00000a5c", op_rdata[1]));
    if (op_rdata[3] !== 32'h0000_2aaa) fail($sformatf("WEIGHT 8 read %08h in the cycle after writing 00002aaa", op_rdata[3]));
    if (op_rdata[5] !== 32'h0000_1555) fail($sformatf("WEIGHT 8 read %08h in the cycle after writing 00001555", op_rdata[5]));
    staging.bound = 12'ha5c;
    staging.weight[8] = 14'h1555;

    // W1C with nothing set, and RO bits
    ahb_write(ADDR_STATUS, 32'hffff_ffff);
    ahb_read(ADDR_STATUS, data);
    if (data[1:0] != 0 || data[31:16] != 0) fail($sformatf("STATUS %08h after writing ones", data));
  endtask

  task automatic check_staging(string what);
    op_clear();
    for (int j = 0; j < 9; j++) op_add(1'b0, ADDR_WEIGHT + 12'(4 * j), 32'h0);
    op_add(1'b0, ADDR_BOUND, 32'h0);
    ahb_run();
    for (int j = 0; j < 9; j++)
      if (op_rdata[j] !== {18'd0, staging.weight[j]}) fail($sformatf("%s: WEIGHT %0d reads %08h, expected %08h", what, j, op_rdata[j], staging.weight[j]));
    if (op_rdata[9] !== {20'd0, staging.bound}) fail($sformatf("%s: BOUND reads %08h, expected %08h", what, op_rdata[9], staging.bound));
  endtask

  // accesses from the first cycle after an AHB reset, while the guard refuses APPLY

  function automatic int add_after_reset(bit apply_first);
    int first;
    first = op_count;
    if (apply_first) op_add(1'b1, ADDR_APPLY, 32'h1);
    else op_add(1'b0, ADDR_STATUS, 32'h0);
    op_add(1'b0, ADDR_STATUS, 32'h0);
    op_add(1'b0, ADDR_BOUND, 32'h0);
    op_add(1'b1, ADDR_BOUND, 32'h0000_0321);
    if (apply_first) op_add(1'b0, ADDR_WEIGHT, 32'h0);
    else op_add(1'b1, ADDR_APPLY, 32'h1);
    op_add(1'b0, ADDR_STATUS, 32'h0);
    op_add(1'b0, ADDR_STATUS, 32'h0);
    op_add(1'b1, ADDR_STATUS, 32'h0000_0002);
    op_add(1'b0, ADDR_STATUS, 32'h0);
    return first;
  endfunction

  // Access n of the list has its data phase in hclk cycle n + 2 after hresetn rises. With no
  // request or acknowledge in flight (exact), PENDING must fall right after the seventh cycle.
  // CONFIG then shows the number of one of the core's candidate configurations.
  task automatic check_after_reset(int first, bit apply_first, bit exact, string what);
    logic [31:0] data;
    real limit;

    // CONFIG from 0 to the core's next number
    config_recovering = 1'b1;
    reset_numbers = '0;
    for (int cand = 0; cand < core_cands; cand++) reset_numbers[core_num[cand]] = 1'b1;
    reset_pending_time = op_time[first] + real'(GUARD_CYCLES - 2) * hclk_period;
    reset_free_time = NEVER;
    for (int k = first; k <= first + 8; k++)
      if (!op_write[k] && op_addr[k] == ADDR_STATUS) check_reset_config(op_rdata[k], op_time[k]);
    if (!apply_first) begin
      data = op_rdata[first];
      if (data[1:0] !== 2'b01 || data[31:16] !== 16'h0)
        fail($sformatf("%s: STATUS %08h in the first access, expected PENDING 1 and REFUSED 0", what, data));
    end
    data = op_rdata[first + 1];
    if (data[0] !== 1'b1 || data[1] !== apply_first || (apply_first && data[31:16] !== 16'h0))
      fail($sformatf("%s: STATUS %08h in hclk cycle 3, expected PENDING 1 and REFUSED %0d", what, data, apply_first));
    if (op_rdata[first + 2] !== 32'h0) fail($sformatf("%s: BOUND reads %08h", what, op_rdata[first + 2]));
    if (apply_first && op_rdata[first + 4] !== 32'h0) fail($sformatf("%s: WEIGHT 0 reads %08h", what, op_rdata[first + 4]));
    data = op_rdata[first + 5];
    if (data[1:0] !== 2'b11)
      fail($sformatf("%s: STATUS %08h in hclk cycle %0d, expected PENDING 1 and REFUSED 1", what, data, GUARD_CYCLES));
    data = op_rdata[first + 6];
    if (data[1] !== 1'b1 || (exact && data[0] !== 1'b0))
      fail($sformatf("%s: STATUS %08h in hclk cycle %0d, expected PENDING 0 and REFUSED 1", what, data, GUARD_CYCLES + 1));
    data = op_rdata[first + 8];
    if (data[1] !== 1'b0 || (exact && data[0] !== 1'b0))
      fail($sformatf("%s: STATUS %08h after clearing REFUSED", what, data));
    staging = '0;
    staging.bound = 12'h321;
    refused_known = 1'b1;
    refused_value = 1'b0;
    for (int i = 0; i < MAX_LANES; i++) tag_clear[i] = op_time[first];

    // a stale acknowledge lasts at most a round trip through both synchronizers
    limit = op_time[first] + real'(GUARD_CYCLES) * hclk_period + sync_margin();
    pending_free_after = 1.0e12;
    data = op_rdata[first + 8];
    while (data[0] === 1'b1 && $realtime < limit) ahb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0) fail($sformatf("%s: PENDING still set %0.1f ns after the release", what, $realtime - op_time[first]));
    pending_free_after = $realtime;

    // firmware's CONFIG read once PENDING is 0
    ahb_read(ADDR_STATUS, data);
    if (config_recovering) fail($sformatf("%s: CONFIG not checked after PENDING read 0", what));
    config_recovering = 1'b0;
    check_staging(what);
  endtask

  // AHB reset around an APPLY; the core ends with the old or the new configuration
  task automatic ahb_reset_around_apply(int offset, int length, int group, bit apply_first);
    config_t old_cfg;
    config_t new_cfg;
    int first;
    int old_number;
    int new_number;
    int last_read;
    last_read = config_number;
    old_cfg = core_cfg[0];
    old_number = core_num[0];
    new_number = only_number(free_numbers);
    if (new_number < 0) begin
      fail($sformatf("AHB reset %0d: the next free number can rest at %s", group, number_list(free_numbers)));
      for (int n = 255; n > 0; n--) if (free_numbers[n]) new_number = n;
    end
    new_cfg = old_cfg;
    for (int n = 0; n < cfg_count && new_cfg == old_cfg; n++)
      if (cfg_table[(group + n) % cfg_count] != old_cfg) new_cfg = cfg_table[(group + n) % cfg_count];
    if (new_cfg == old_cfg) begin
      new_cfg.weight = old_cfg.weight ^ {9{14'h1555}};
      new_cfg.bound = old_cfg.bound ^ 12'h555;
    end
    lock_starts();
    write_staging(new_cfg);

    // Offset counts hclk cycles from the end of the APPLY data phase to the first reset edge.
    // Firmware reads CONFIG right after the APPLY, which needs a read that ends before the reset.
    pending_free_after = 1.0e12;
    core_cands = 0;
    op_clear();
    op_add(1'b1, ADDR_APPLY, 32'h1);
    for (int k = 0; k < offset; k++)
      if (k == 0 && offset >= 2) op_add(1'b0, ADDR_STATUS, 32'h0);
      else op_idle();
    for (int k = 0; k < length; k++) begin
      op_add(1'b1, ADDR_WEIGHT + 12'(4 * (k % 9)), 32'h0000_3fff);
      op_reset[op_count - 1] = 1'b0;
    end
    first = add_after_reset(apply_first);
    ahb_run();
    last_apply_end = op_time[0] + hclk_period;
    if (offset >= 2) take_number(int'(op_rdata[1][31:24]), new_cfg);
    group_cfg[group][0] = old_cfg;
    group_cfg[group][1] = new_cfg;
    core_cfg[0] = old_cfg;
    core_cfg[1] = new_cfg;
    core_num[0] = old_number;
    core_num[1] = new_number;
    core_cands = offset == 0 ? 1 : 2;
    check_after_reset(first, apply_first, offset == 0, $sformatf("AHB reset %0d", group));
    group_read[group] = config_number;
    if (offset > 0 && config_number == new_number) move_free_number(new_number, 1'b1);

    // With offset 1 the reset ignores the CONFIG read in the next cycle. A number other than
    // the last one firmware read then names the configuration of the lost APPLY.
    if (offset == 1) begin
      group_lost[group] = 1'b1;
      if (config_number != last_read && config_number != 0) begin
        firmware_table[config_number] = new_cfg;
        firmware_known[config_number] = 1'b1;
        $display("AHB reset %0d took the CONFIG read of its APPLY: CONFIG reads %0d once PENDING is 0, not the %0d firmware had, so firmware enters the applied values under it",
                 group, config_number, last_read);
      end else
        $display("AHB reset %0d took the CONFIG read of its APPLY: CONFIG reads %0d once PENDING is 0, firmware had %0d, so the APPLY did not reach the core",
                 group, config_number, last_read);
    end
    if (offset == 0) $display("AHB reset %0d: in the APPLY data phase, the next CTUs take the old configuration", group);
    else $display("AHB reset %0d: %0d hclk cycles after the APPLY data phase, the next CTUs take the old or the new one", group, offset);
    if (apply_first) $display("AHB reset %0d: a refused APPLY in the first cycle after the reset", group);
    else $display("AHB reset %0d: a STATUS read in the first cycle after the reset", group);
  endtask

  function automatic bit all_lanes_inside();
    for (int i = 0; i < lanes; i++)
      if (lane_ctu[i] < ctu_runs && (lane_pos[i] < 200 || lane_pos[i] > CTU_SAMPLES - 400)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic start_any(int group);
    bit waiting;
    for (int i = 0; i < lanes; i++)
      if (lane_ctu[i] < ctu_runs) begin
        lane_take_any[i] = 1'b1;
        lane_group[i] = group;
      end
    apply_lock = 1'b0;
    do begin
      @(negedge hclk);
      waiting = 1'b0;
      for (int i = 0; i < lanes; i++) if (lane_take_any[i]) waiting = 1'b1;
    end while (waiting);
  endtask

  function automatic void report_named(int lane, string what);
    $display("%s: lane %0d trailer number %0d names luma m %0d in firmware's table, its CTU was coded with luma m %0d", what,
             lane, named_number[lane], named_cfg[lane].bound[0], coded_cfg[lane].bound[0]);
    if (!named_right[lane])
      fail($sformatf("%s: lane %0d trailer number %0d does not name the configuration that coded its CTU in firmware's table",
                     what, lane, named_number[lane]));
  endfunction

  // Every lane codes CTU 0 with configuration A at one sample a cycle and cmp_ready at 1. The
  // register file is reset in the middle of it and firmware then applies configuration B.
  task automatic ahb_reset_in_ctu();
    config_t first_cfg;
    config_t second_cfg;
    int first;
    int first_number;
    first_cfg = cfg_table[ctu_cfg[0][0]];
    first_cfg.bound[0] = 4'd2;
    second_cfg = first_cfg;
    second_cfg.bound[0] = 4'd6;
    for (int j = 0; j < 9; j++) second_cfg.weight[j] = first_cfg.weight[j] ^ 14'h0020;
    steady = 1'b1;
    apply_config(first_cfg, 0);
    first_number = config_number;
    for (int i = 0; i < lanes; i++) begin
      lane_take_any[i] = 1'b1;
      lane_start_time[i] = 0.0;
    end
    while (lane_pos[0] < STOP_SAMPLE) @(negedge hclk);

    // hresetn low for two hclk cycles
    op_clear();
    for (int k = 0; k < 2; k++) begin
      op_idle();
      op_reset[op_count - 1] = 1'b0;
    end
    first = add_after_reset(1'b0);
    ahb_run();
    check_after_reset(first, 1'b0, 1'b1, "AHB reset in CTU 0");
    apply_config(second_cfg, 0);
    $display("AHB reset at sample %0d of lane 0: configuration A took number %0d before it, configuration B number %0d after it",
             STOP_SAMPLE, first_number, config_number);
    while (!(lanes_waiting(1) && outputs_done())) @(negedge hclk);
    steady = 1'b0;
    for (int i = 0; i < lanes; i++) report_named(i, "AHB reset in a CTU");
  endtask

  task automatic run_ahb_reset_test();
    int offsets [4];
    offsets = '{0, 1, 3, 6};
    for (int e = 0; e < 4; e++) begin
      while (!(core_cands == 1 && all_lanes_inside() && !apply_lock)) begin
        schedule_configuration();
        @(negedge hclk);
      end
      apply_block = 1'b1;
      ahb_reset_around_apply(offsets[e], 3 + e, group_count, e % 2 == 0);
      start_any(group_count);
      group_count++;

      // firmware repeats the APPLY, which must land
      apply_config(group_cfg[group_count - 1][1], 0);
    end
    start_any(-1);
    apply_block = 1'b0;
  endtask

  // configuration numbers: lanes start CTUs around the core's copy, then APPLYs around core resets

  function automatic config_t sweep_config(bit high_bound);
    config_t cfg;
    cfg = cfg_table[ctu_cfg[0][0]];
    cfg.bound[0] = high_bound ? 4'd3 : 4'd0;
    return cfg;
  endfunction

  function automatic int new_group(int kind, string label);
    int group;
    group = group_count;
    if (group >= MAX_GROUPS) begin
      stop_run("too many groups of CTUs");
      return 0;
    end
    group_count++;
    group_kind[group] = kind;
    group_label[group] = label;
    group_time[group] = NEVER;
    for (int i = 0; i < MAX_LANES; i++) group_outcome[group][i] = -1;
    return group;
  endfunction

  function automatic bit lanes_waiting(int ctu);
    for (int i = 0; i < lanes; i++) if (lane_ctu[i] != ctu || lane_pos[i] != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit lanes_started(int ctu, int samples);
    for (int i = 0; i < lanes; i++) if (lane_ctu[i] < ctu || (lane_ctu[i] == ctu && lane_pos[i] <= samples)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit outputs_done();
    for (int i = 0; i < lanes; i++) if (rec_job[i] != next_job[i] || beat_job[i] != next_job[i]) return 1'b0;
    return 1'b1;
  endfunction

  // Lane i takes its first sample at the clk edge nearest shift + i cycles after the edge that
  // ends the APPLY data phase, so one of the sweep points puts the core's copy between lanes.
  task automatic sweep_point(int point, int ctu, int shift);
    real apply_end;
    int group;
    apply_config(sweep_config(0), 0);
    while (!lanes_waiting(ctu)) @(negedge hclk);
    write_staging(sweep_config(1));
    group = new_group(1, $sformatf("sweep point %0d, lane 0 starts %0d clk cycles after the APPLY", point, shift));
    group_cfg[group][0] = core_cfg[0];
    group_cfg[group][1] = staging;
    core_cfg[1] = staging;
    core_num[1] = only_number(free_numbers);
    if (core_num[1] < 0)
      stop_run($sformatf("sweep point %0d: the next free number can rest at %s", point, number_list(free_numbers)));
    core_cands = 2;

    @(negedge hclk);
    apply_end = $realtime + 2.5 * hclk_period;
    group_time[group] = apply_end;
    for (int i = 0; i < lanes; i++) begin
      lane_group[i] = group;
      lane_start_time[i] = apply_end + real'(shift + i - 1) * clk_period;
    end
    apply_now(1'b0, '0);
    if (last_apply_end > apply_end + 0.01 || last_apply_end < apply_end - 0.01) fail("the sweep APPLY did not end where the lanes were placed around it");
    while (!lanes_started(ctu, 0)) @(negedge hclk);
    wait_not_pending("after the sweep APPLY");
    move_free_number(config_number, 1'b1);
    core_cfg[0] = staging;
    core_num[0] = config_number;
    core_cands = 1;
  endtask

  // APPLY at an offset to a core reset. Lane 0 holds its first sample across the release and
  // the other lanes start later, after the copy that the core makes once it leaves reset.
  task automatic reset_offset(int offset, int ctu, config_t cfg);
    int group;
    int number;
    int fall_cycle;
    real fall_time;
    string label;
    for (int i = 0; i < lanes; i++) lane_start_time[i] = 0.0;
    while (!lanes_started(ctu, 300)) @(negedge hclk);
    lane_start_time[0] = 0.0;
    for (int i = 1; i < lanes; i++) lane_start_time[i] = NEVER;
    write_staging(cfg);
    core_cands = 0;

    if (offset < 3) begin
      apply_now(1'b0, '0);
      repeat (offset == 0 ? 8 : (offset == 1 ? 1 : 0)) @(negedge hclk);
    end
    @(negedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    fall_time = $realtime;
    fall_cycle = cycle;
    repeat (2) @(negedge clk);
    if (offset >= 3) begin
      repeat (offset == 3 ? 1 : 8) @(negedge clk);
      apply_now(1'b0, '0);
    end
    number = config_number;
    // the core's next configuration is the reset one or the applied one, for every CTU
    // that starts before the repeated APPLY is complete
    group = new_group(2, "");
    group_cfg[group][0] = '0;
    group_cfg[group][1] = cfg;
    core_cfg[0] = '0;
    core_num[0] = 0;
    core_cfg[1] = cfg;
    core_num[1] = number;
    core_cands = 2;
    for (int i = 0; i < lanes; i++) lane_group[i] = group;

    while (cycle - fall_cycle < (offset == 3 ? 30 : 12)) @(negedge clk);
    @(negedge clk);
    #(clk_period * 0.25);
    rst_n = 1'b1;
    group_time[group] = $realtime;
    if (offset < 3) label = $sformatf("APPLY %0.1f hclk cycles before rst_n falls", (fall_time - last_apply_end) / hclk_period);
    else if (offset == 3) label = $sformatf("APPLY %0.1f hclk cycles after rst_n falls, %0.1f before it rises",
                                            (last_apply_end - fall_time) / hclk_period, ($realtime - last_apply_end) / hclk_period);
    else label = $sformatf("APPLY %0.1f hclk cycles before rst_n rises", ($realtime - last_apply_end) / hclk_period);
    group_label[group] = $sformatf("core reset %0d, %s", offset, label);
    while (core_phase != 4) @(negedge clk);
    for (int i = 1; i < lanes; i++) lane_start_time[i] = $realtime + real'(30 * i) * clk_period;
    while (!lanes_started(ctu, 0)) @(negedge hclk);
    wait_not_pending("after the APPLY around the core reset");

    // a request raised while the core is in reset is copied after the release
    move_free_number(number, offset >= 3);

    // firmware repeats the APPLY, and every later CTU must carry the repeated number
    apply_config(cfg, 0);
    $display("%0.1f ns: APPLY repeated after the core reset, number %0d", $realtime, config_number);
    for (int i = 0; i < lanes; i++) lane_start_time[i] = 0.0;
    while (!lanes_started(ctu + 1, 0)) @(negedge hclk);
    while (!(lanes_waiting(ctu + 2) && outputs_done())) @(negedge hclk);
  endtask

  // Lane 0's sender stops in CTU 0 while WRAP_APPLIES more configurations are applied, so that the
  // next free number comes round to the number of the CTU. The APPLYs after them, while lane 0
  // ends the CTU, bring the numbers close to the wrap, so that the trailers carry every bit.
  task automatic wrap_in_ctu();
    int held_number;
    apply_config(sweep_config(0), 0);
    held_number = config_number;
    sender_stop[0] = STOP_SAMPLE;
    for (int i = 0; i < lanes; i++) lane_start_time[i] = 0.0;
    while (!(lane_pos[0] == STOP_SAMPLE && lanes_started(0, 0))) @(negedge hclk);
    write_staging(sweep_config(1));
    apply_many(WRAP_APPLIES);
    $display("wrap in a CTU: lane 0 stopped after %0d samples of CTU 0 with number %0d, %0d APPLYs went on to number %0d",
             STOP_SAMPLE, held_number, WRAP_APPLIES, config_number);
    sender_stop[0] = -1;
    write_staging(sweep_config(0));
    apply_many(243);
    while (!(lanes_waiting(1) && outputs_done())) @(negedge hclk);
    for (int i = 0; i < lanes; i++) report_named(i, "wrap in a CTU");
  endtask

  task automatic run_numbers_test();
    wrap_in_ctu();
    for (int point = 0; point < SWEEP_POINTS; point++) sweep_point(point, 1 + point, SWEEP_FIRST + point);
    for (int offset = 0; offset < RESET_OFFSETS; offset++)
      reset_offset(offset, 1 + SWEEP_POINTS + 2 * offset, sweep_config(offset % 2 == 0));
  endtask

  // Writes of ones to STATUS that are not taken (hsel 0, hready 0, IDLE, BUSY) clear nothing.
  task automatic status_not_taken(logic [31:0] earlier);
    logic [31:0] after;
    op_clear();
    for (int k = 0; k < 4; k++) op_add(1'b1, ADDR_STATUS + 12'(k), 32'hffff_ffff);
    op_sel[0] = 1'b0;
    op_ready[1] = 1'b0;
    op_trans[2] = 2'b00;
    op_trans[3] = 2'b01;
    op_idle();
    ahb_run();
    ahb_read(ADDR_STATUS, after);
    if (after[1] !== earlier[1] || after[31:16] !== earlier[31:16])
      fail($sformatf("STATUS %08h after writes of ones that were not taken, %08h before them", after, earlier));
    else $display("STATUS %08h after writes of ones to it that were not taken", after);
  endtask

  task automatic status_poll();
    logic [31:0] data;
    ahb_read(ADDR_STATUS, data);
  endtask

  // hclk side: resets, register checks and the configuration schedule

  initial begin : ahb_side
    logic [31:0] data;
    int first;
    int poll;
    int resets_checked;
    wait (bench_ready);
    hresetn = 1'b0;
    repeat (12) @(negedge hclk);

    // power-on: the first access is taken in the cycle in which hresetn rises
    op_clear();
    first = add_after_reset(1'b0);
    ahb_run();
    check_after_reset(first, 1'b0, 1'b1, "after the power-on AHB reset");
    ahb_write(ADDR_BOUND, 32'h0);
    while (lanes == 0) @(negedge hclk);
    repeat (4) @(negedge hclk);
    check_register_file(1'b1);

    // The CTUs of this run need configuration 0. An APPLY in the first cycle after an
    // AHB reset would copy the cleared staging registers, so it must be refused.
    if (test_name == "registers") begin
      apply_config(cfg_table[cfg_count > 1 ? 1 : 0], 2);
      apply_config(cfg_table[0], 1);
      check_staging("after APPLY");
      apply_many(256);
      op_clear();
      for (int k = 0; k < 2; k++) begin
        op_add(1'b1, ADDR_APPLY, 32'h1);
        op_reset[op_count - 1] = 1'b0;
      end
      first = add_after_reset(1'b1);
      ahb_run();
      check_after_reset(first, 1'b1, 1'b1, "AHB reset before the CTUs");
      $display("AHB reset with an APPLY in the first cycle, the next CTUs take %s", config_name(core_cfg[0]));
      apply_config(cfg_table[0], 0);
      $display("first APPLY after the AHB reset, CONFIG reads %0d", config_number);
    end

    resets_checked = core_resets;
    progress_cycle = cycle;
    reset_tags = test_name == "core_reset" && lanes >= 4;
    lanes_go = 1'b1;

    if (test_name == "ahb_reset") begin
      ahb_reset_in_ctu();
      run_ahb_reset_test();
    end
    if (test_name == "numbers") run_numbers_test();
    poll = 0;
    while (!traffic_done) begin
      schedule_configuration();
      @(negedge hclk);
      poll++;
      if (core_resets != resets_checked && core_phase == 4) begin
        resets_checked = core_resets;
        check_staging("after core reset");
        $display("register file unchanged by the core reset");
        status_poll();
      end
      if (poll % 40 == 0) begin
        ahb_read(ADDR_STATUS, data);
        if ((inject_tags || reset_tags) && data[31:16] != 0) ahb_write(ADDR_STATUS, data & 32'hffff_0000);
      end
      if (poll % 400 == 0 && !apply_lock) check_staging("while coding");
    end

    // TAGERR is sticky until a one is written to its bit
    repeat (20) @(negedge hclk);
    check_staging("at the end");
    ahb_read(ADDR_STATUS, data);
    $display("STATUS %08h at the end", data);
    if (lanes >= 4) status_not_taken(data);
    if (test_name == "tagerr")
      for (int i = 0; i < lanes; i++)
        if (tag_errors[i] > 0 && !data[16 + i]) fail($sformatf("TAGERR lane %0d not set after %0d tag errors", i, tag_errors[i]));
    for (int i = 0; i < lanes; i++) begin
      ahb_write(ADDR_STATUS, 32'h1 << (16 + i));
      status_poll();
    end
    finish_run();
  end

  // core resets in mid-traffic

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    #(clk_period * 0.25);
    rst_n = 1'b1;
    while (core_phase != 4) @(negedge clk);
  endtask

  function automatic bit stalled_lane();
    for (int i = 0; i < lanes; i++) if (smp_ready[i] === 1'b0 && lane_pos[i] != 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_restart();
    bit waiting;
    do begin
      @(negedge clk);
      waiting = 1'b0;
      for (int i = 0; i < lanes; i++) if (lane_restart[i]) waiting = 1'b1;
    end while (waiting);
  endtask

  task automatic block_applies();
    apply_block = 1'b1;
    while (apply_lock) @(negedge clk);
  endtask

  initial begin : core_side
    wait (bench_ready);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    #(clk_period * 0.25);
    rst_n = 1'b1;
    if (test_name == "core_reset") begin
      while (!(lanes_go && lane_ctu[0] == 0 && lane_pos[0] > 2500)) @(negedge clk);
      block_applies();
      core_reset_pulse(12);
      $display("core reset in mid-CTU released at %0.1f ns", $realtime);
      wait_restart();
      apply_block = 1'b0;

      // the second reset comes while a lane is stalled
      while (!(lane_ctu[0] >= 1 && lane_pos[0] > 1200)) @(negedge clk);
      block_applies();
      cmp_force_low = 1'b1;
      force_cycles = 1000000;
      while (!stalled_lane()) @(negedge clk);
      repeat (6) @(negedge clk);
      core_reset_pulse(9);
      cmp_force_low = 1'b0;
      $display("core reset during a stall released at %0.1f ns", $realtime);
      wait_restart();
      apply_block = 1'b0;

      // the third reset drops a trailer that cmp_valid is holding, so cmp_last must clear
      block_applies();
      do begin
        @(posedge clk);
        #(clk_period * 0.1);
      end while (!(cmp_valid === 1'b1 && cmp_last === 1'b1));
      cmp_force_low = 1'b1;
      force_cycles = 1000000;
      repeat (3) @(negedge clk);
      if (cmp_valid !== 1'b1 || cmp_last !== 1'b1) fail("the trailer held for the third core reset has gone");
      core_reset_pulse(8);
      cmp_force_low = 1'b0;
      $display("core reset while holding a trailer released at %0.1f ns", $realtime);
      wait_restart();
      apply_block = 1'b0;
    end
  end

  // With four lanes or more, the stall run holds cmp_ready low in the middle of a CTU until every
  // lane stalls, then holds it high, so that the merge serves all lanes from full beat FIFOs.
  function automatic bit lanes_mid_ctu();
    for (int i = 0; i < lanes; i++)
      if (lane_ctu[i] >= ctu_runs || lane_pos[i] < 300 || lane_pos[i] > 3500) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit every_lane_stalled();
    for (int i = 0; i < lanes; i++) if (smp_ready[i] !== 1'b0) return 1'b0;
    return 1'b1;
  endfunction

  initial begin : contention_side
    int waited;
    int checked;
    int ordered;
    wait (bench_ready);
    wait (lanes > 0);
    if ((test_name == "stall" || test_name == "stalls") && lanes >= 4) begin
      while (!(lanes_go && core_phase == 4 && !cmp_force_low && lane_ctu[0] >= 1 && lanes_mid_ctu())) @(negedge clk);
      cmp_force_low = 1'b1;
      force_cycles = 1000000;
      waited = 0;
      while (!every_lane_stalled() && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      if (!every_lane_stalled()) fail($sformatf("not every lane stalled after %0d cycles with cmp_ready low", waited));
      repeat (3) @(negedge clk);
      $display("%0.1f ns: every lane stalled %0d cycles after cmp_ready fell, cmp_ready held high for %0d cycles",
               $realtime, waited, 8 * lanes + 16);
      checked = arb_checked;
      ordered = order_every;
      arb_trace = 1'b1;
      cmp_force_high = 8 * lanes + 16;
      cmp_force_low = 1'b0;
      repeat (8 * lanes + 18) @(negedge clk);
      arb_trace = 1'b0;
      $display("merge with all %0d lanes contending: %0d beats taken in turn, lanes in order%s", lanes, arb_checked - checked, arb_traced);
      if (arb_checked - checked < 4 * lanes)
        fail($sformatf("only %0d beats taken in turn with all %0d lanes contending, expected at least %0d", arb_checked - checked,
                       lanes, 4 * lanes));
      $display("merge with all %0d lanes contending: %0d beats checked against the search order", lanes, order_every - ordered);
      if (order_every - ordered < 4 * lanes)
        fail($sformatf("only %0d beats checked against the search order with all %0d lanes contending, expected at least %0d",
                       order_every - ordered, lanes, 4 * lanes));
    end
  end

  function automatic bit lanes_drained();
    if (cmp_valid !== 1'b0) return 1'b0;
    for (int i = 0; i < lanes; i++)
      if (lane_pos[i] != 0 || rec_job[i] != next_job[i] || beat_job[i] != next_job[i]) return 1'b0;
    return 1'b1;
  endfunction

  // The case lane whose next CTU puts the most end-burst pairs on entries not yet held full. Every
  // endburst CTU ends in eight pairs of a full and a partial beat and the trailer, so with B beats
  // the pairs end at B - 17 + 2j, j = 1 to 8, counted from the lane's beats since the core reset.
  function automatic int held_source(int lane);
    int best;
    int best_new;
    int ctu;
    int fresh;
    int pair_end;
    best = lane;
    best_new = -1;
    ctu = lane_ctu[lane] % ctu_count;
    for (int from = 0; from < MAX_LANES; from++) begin
      fresh = 0;
      for (int j = 1; j <= 8; j++) begin
        pair_end = reset_beats[lane] + ctu_beat_start[from][ctu + 1] - ctu_beat_start[from][ctu] - 17 + 2 * j;
        if (!held_entries[lane][pair_end % FIFO_ENTRIES]) fresh++;
      end
      if (fresh > best_new) begin
        best = from;
        best_new = fresh;
      end
    end
    return best;
  endfunction

  initial begin : held_side
    int quiet;
    wait (bench_ready);
    wait (lanes > 0);
    if (test_name == "endburst") begin
      while (!(all_reached(held_from) && lanes_drained())) @(negedge clk);
      held_on = 1'b1;
      for (int turn = 0; turn < HELD_TURNS; turn++)
        for (int lane = 0; lane < lanes; lane++) begin
          lane_source[lane] = held_source(lane);
          held_limit = held_from + turn + 1;
          held_lane = lane;
          while (!(lane_ctu[lane] == held_limit - 1 && lane_pos[lane] >= HELD_SAMPLE)) @(negedge clk);
          held_wait = HELD_SETTLE;
          held_releases = 0;
          held_step = 1'b1;
          quiet = 0;
          while (!(lane_ctu[lane] == held_limit && quiet >= HELD_QUIET)) begin
            @(negedge clk);
            quiet = lane_ctu[lane] == held_limit && smp_ready[lane] === 1'b1 ? quiet + 1 : 0;
          end
          held_step = 1'b0;
          while (!lanes_drained()) @(negedge clk);
          $display("held burst of lane %0d, CTU %0d coded with case lane %0d: FIFO held full %0d times so far, entries %b",
                   lane, held_limit - 1, lane_source[lane], held_full[lane], held_entries[lane]);
        end
      held_lane = -1;
    end
  end

  // end of run

  always @(negedge clk) begin
    if (bench_ready && !traffic_done && traffic_finished()) begin
      repeat (200) @(negedge clk);
      traffic_done = 1'b1;
    end
  end

  // lanes that start later never take an older candidate, because the core's next
  // configuration only moves from candidate 0 to candidate 1
  function automatic void report_split(int g, inout int splits);
    int first;
    int second;
    string text;
    first = -1;
    second = -1;
    for (int i = 0; i < lanes; i++) begin
      if (group_outcome[g][i] < 0) begin
        fail($sformatf("%s: lane %0d matched neither candidate or sent no trailer", group_label[g], i));
        continue;
      end
      if (group_kind[g] == 1)
        text = $sformatf("luma m %0d", group_cfg[g][group_outcome[g][i]].bound[0]);
      else
        text = group_outcome[g][i] == 0 ? "the reset configuration" : "the applied configuration";
      $display("%s: lane %0d CTU %0d starts %0.1f clk cycles from the %s, coded with %s, trailer number %0d", group_label[g], i,
               group_ctu[g][i], (group_edge[g][i] - group_time[g]) / clk_period,
               group_kind[g] == 1 ? "APPLY" : "release", text, group_number[g][i]);
      for (int j = 0; j < lanes; j++)
        if (group_outcome[g][j] >= 0 && group_edge[g][j] < group_edge[g][i] && group_outcome[g][j] > group_outcome[g][i])
          fail($sformatf("%s: lane %0d took candidate %0d, lane %0d started later and took candidate %0d", group_label[g], j,
                         group_outcome[g][j], i, group_outcome[g][i]));
      if (first < 0) first = i;
      else if (second < 0 && group_outcome[g][i] != group_outcome[g][first] && group_ctu[g][i] == group_ctu[g][first]) second = i;
    end
    if (group_kind[g] == 1 && second >= 0) begin
      $display("SPLIT %s: CTU %0d coded with number %0d in lane %0d and with number %0d in lane %0d", group_label[g],
               group_ctu[g][first], group_number[g][first], first, group_number[g][second], second);
      splits++;
    end
    if (group_kind[g] == 2) begin
      text = "the APPLY was lost";
      for (int i = 0; i < lanes; i++) if (group_outcome[g][i] == 1) text = "the core copied the APPLY after the release";
      $display("%s: %s", group_label[g], text);
    end
  endfunction

  task automatic finish_run();
    int stalls;
    int splits;
    splits = 0;
    for (int g = 0; g < group_count; g++) begin
      if (group_kind[g] != 0) begin
        report_split(g, splits);
        continue;
      end
      for (int i = 0; i < lanes; i++)
        if (group_outcome[g][i] != group_outcome[g][0] || group_outcome[g][i] < 0)
          fail($sformatf("after AHB reset %0d lane %0d took configuration %0d, lane 0 took %0d", g, i,
                         group_outcome[g][i], group_outcome[g][0]));
      if (group_outcome[g][0] == 0) $display("AHB reset %0d: the lanes coded with the old configuration", g);
      else $display("AHB reset %0d: the lanes coded with the new configuration", g);
      for (int i = 0; i < lanes; i++)
        if (group_outcome[g][i] >= 0 && group_number[g][i] != group_read[g])
          fail($sformatf("after AHB reset %0d lane %0d trailer carries number %0d, CONFIG read %0d once PENDING was 0", g, i,
                         group_number[g][i], group_read[g]));
    end
    stalls = 0;
    for (int i = 0; i < lanes; i++) begin
      $display("lane %0d: %0d CTUs, %0d stall cycles, longest stall %0d cycles, %0d tag errors sent", i, lane_ctu[i],
               stall_cycles[i], stall_longest[i], tag_errors[i]);
      stalls += stall_cycles[i];
    end
    if (test_name == "endburst") begin
      // with cmp_ready at 1 a lane does not stall at its 17-beat end burst, alone or with all lanes
      for (int j = 0; j < held_from; j++)
        for (int i = 0; i < lanes; i++) begin
          if (j < sync_from) $display("end of CTU %0d, lane %0d ending alone: %0d stall cycles", j, i, ctu_stalls[i][j]);
          else $display("end of CTU %0d, lane %0d ending with all lanes: %0d stall cycles", j, i, ctu_stalls[i][j]);
          if (j < sync_from && ctu_stalls[i][j] != 0)
            fail($sformatf("lane %0d stalled %0d cycles at the end of CTU %0d, which it ended alone", i, ctu_stalls[i][j], j));
          if (j >= sync_from && ctu_stalls[i][j] != 0)
            fail($sformatf("lane %0d stalled %0d cycles at the end of CTU %0d, which all %0d lanes ended together", i,
                           ctu_stalls[i][j], j, lanes));
        end
      $display("CTUs 0 to %0d, no sender pause and cmp_ready at 1: longest CTU %0d cycles", held_from - 1, steady_cycles_per_ctu);
      $display("FIGURE cycles_per_ctu %0d", steady_cycles_per_ctu);
      if (steady_cycles_per_ctu != CTU_SAMPLES)
        fail($sformatf("a CTU took %0d cycles with no sender pause and cmp_ready at 1, expected %0d", steady_cycles_per_ctu,
                       CTU_SAMPLES));

      // with cmp_ready held at 1 nothing stalls (Eukelade-RFC specification, FIFO depth: outside the end burst four lanes
      // need at most 0.84 beats a cycle), and a stall of a lane with 16 or 17 beats clears once
      // the merge has taken one or two of them, at least one every LANES cycles
      for (int i = 0; i < lanes; i++) begin
        if (mid_ctu_stalls[i] != 0) fail($sformatf("lane %0d stalled %0d cycles away from a CTU end with cmp_ready at 1", i, mid_ctu_stalls[i]));
        if (stall_longest[i] > 2 * lanes + 2)
          fail($sformatf("lane %0d stalled %0d cycles in a row with cmp_ready at 1, more than %0d", i, stall_longest[i], 2 * lanes + 2));
      end

      // each entry of every beat FIFO held full with both pointers on it
      for (int i = 0; i < lanes; i++) begin
        $display("lane %0d: beat FIFO held full %0d times in %0d held stall cycles, entries %0d to 0: %b", i, held_full[i],
                 held_stalls[i], FIFO_ENTRIES - 1, held_entries[i]);
        if (held_entries[i] != '1)
          fail($sformatf("lane %0d: beat FIFO never held full with both pointers on the entries marked 0 in %b", i,
                         held_entries[i]));
      end
    end
    for (int i = 0; i < lanes; i++) begin
      if (lane_beats[i] == 0) fail($sformatf("no beat carried cmp_lane %0d", i));
      $display("lane %0d: %0d beats with cmp_lane %0d (%0d bits)", i, lane_beats[i], i, lane_bits);
    end
    if (arb_on && arb_len > arb_longest) arb_longest = arb_len;
    if (arb_shown == "")
      $display("merge: %0d beats taken in turn while all %0d lanes had beats waiting, in %0d windows", arb_checked, lanes, arb_windows);
    else
      $display("merge: %0d beats taken in turn while all %0d lanes had beats waiting, in %0d windows (longest %0d beats), first window in lane order%s",
               arb_checked, lanes, arb_windows, arb_longest, arb_shown);
    $display("merge search order checked on %0d beats, %0d of them taken while every lane had beats waiting", order_checked,
             order_every);
    $display("%0d samples accepted, %0d reconstructed, %0d beats, latency %0d advancing cycles (longest %0d cycles)",
             accepted_total, recs_total, beats_total, latency_seen, latency_raw_max);
    if (test_name == "workload") begin
      for (int i = 0; i < lanes; i++) begin
        $display("lane %0d: %0d CTUs timed, %0d to %0d cycles a CTU", i, lane_ctus_timed[i], lane_ctu_cycles_min[i], lane_ctu_cycles_max[i]);
        if (lane_ctus_timed[i] != ctu_runs || lane_ctu_cycles_min[i] != CTU_SAMPLES || lane_ctu_cycles_max[i] != CTU_SAMPLES)
          fail($sformatf("lane %0d: %0d of %0d CTUs timed, %0d to %0d cycles a CTU, expected %0d", i, lane_ctus_timed[i], ctu_runs,
                         lane_ctu_cycles_min[i], lane_ctu_cycles_max[i], CTU_SAMPLES));
      end
      $display("FIGURE cycles_per_ctu %0d", cycles_per_ctu);
      $display("FIGURE latency_cycles %0d", latency_seen);
      if (stalls > 0 || cycles_per_ctu != CTU_SAMPLES)
        fail($sformatf("the sustained workload stalled: %0d stall cycles, %0d cycles a CTU", stalls, cycles_per_ctu));
    end else begin
      $display("longest CTU %0d cycles", cycles_per_ctu);
    end
    if ((test_name == "stall" || test_name == "stalls") && stalls == 0) fail("the stall run saw no stall");
    if (test_name == "numbers" && splits == 0) fail("no sweep point had lanes coding the same CTU with different configurations");
    if (pending_timed > 0) begin
      string text;
      text = "";
      for (int e = 0; e <= TIMED_READS; e++)
        if (pending_edges[e] > 0) text = {text, $sformatf(", from edge %0d in %0d", e, pending_edges[e])};
      if (pending_edges[TIMED_READS + 1] > 0)
        text = {text, $sformatf(", later than edge %0d in %0d", TIMED_READS, pending_edges[TIMED_READS + 1])};
      $display("PENDING after %0d APPLYs, counted in hclk edges from the one that ends the APPLY data phase: reads 0%s",
               pending_timed, text);
    end
    $display("%0d first samples held across a core reset release, %0d accepted at the first edge", held_expected, held_accepted);
    if (test_name == "core_reset" && (held_accepted != held_expected || held_expected < 3 * lanes))
      fail($sformatf("%0d of %0d lanes restarting after the %0d core resets took the held sample", held_accepted, 3 * lanes, 3));
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // setup

  initial begin : setup
    real value;
    errors = 0;
    cycle = 0;
    cmp_idle_cycles = 0;
    progress_cycle = 0;
    lanes = 0;
    lane_bits = 2;
    lanes_go = 1'b0;
    traffic_done = 1'b0;
    finished = 1'b0;
    bench_ready = 1'b0;
    core_phase = 0;
    reset_cycles = 0;
    release_cycles = 0;
    release_seen = -1;
    core_resets = 0;
    held_expected = 0;
    held_accepted = 0;
    release_edge = 1'b0;
    cmp_force_low = 1'b0;
    cmp_force_high = 0;
    force_cycles = 0;
    held_from = 1000;
    held_on = 1'b0;
    held_lane = -1;
    held_limit = 0;
    held_step = 1'b0;
    held_wait = 0;
    held_releases = 0;
    held_pointer = 0;
    arb_on = 1'b0;
    arb_skip = 0;
    arb_len = 0;
    arb_checked = 0;
    arb_windows = 0;
    arb_longest = 0;
    arb_shown = "";
    arb_trace = 1'b0;
    arb_traced = "";
    order_last = -1;
    order_beats = 0;
    order_known[0] = '0;
    order_known[1] = '0;
    order_checked = 0;
    order_every = 0;
    cmp_last_reset = 1'b0;
    cmp_hold_prev = 1'b0;
    cmp_idle_prev = 1'b0;
    cmp_prev = '0;
    cmp_idle_value = '0;
    ready_phase = 0;
    ready_phase_high = 1'b1;
    cycles_per_ctu = 0;
    latency_seen = -1;
    latency_raw_max = 0;
    accepted_total = 0;
    beats_total = 0;
    recs_total = 0;
    core_cands = 1;
    core_cfg[0] = '0;
    core_cfg[1] = '0;
    core_num[0] = 0;
    core_num[1] = 0;
    config_number = 0;
    free_numbers = 256'd2;
    config_recovering = 1'b0;
    reset_numbers = 256'd1;
    pending_timed = 0;
    for (int e = 0; e < TIMED_READS + 2; e++) pending_edges[e] = 0;
    for (int n = 0; n < 256; n++) begin
      firmware_table[n] = '0;
      firmware_known[n] = n == 0;
    end
    steady = 1'b0;
    steady_cycles_per_ctu = 0;
    last_apply_end = 0.0;
    apply_lock = 1'b0;
    apply_block = 1'b0;
    apply_variant_next = 0;
    staging = '0;
    refused_known = 1'b0;
    refused_value = 1'b0;
    pending_free_after = 1.0e12;
    group_count = 0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_kind[g] = 0;
      group_label[g] = "";
      group_time[g] = 0.0;
      group_read[g] = -1;
      group_lost[g] = 1'b0;
      for (int i = 0; i < MAX_LANES; i++) group_outcome[g][i] = -1;
    end
    for (int i = 0; i < MAX_LANES; i++) begin
      next_job[i] = 0;
      rec_job[i] = 0;
      beat_job[i] = 0;
      lane_ctu[i] = 0;
      lane_pos[i] = 0;
      lane_source[i] = i;
      lane_delay[i] = 0;
      sender_stop[i] = -1;
      lane_group[i] = -1;
      lane_take_any[i] = 1'b0;
      lane_restart[i] = 1'b0;
      lane_start_time[i] = 0.0;
      in_ctu[i] = 1'b0;
      active_change[i] = 0.0;
      ctu_first_cycle[i] = 0;
      stall_cycles[i] = 0;
      stall_run[i] = 0;
      stall_longest[i] = 0;
      advance_count[i] = 0;
      ring_write[i] = 0;
      ring_read[i] = 0;
      rec_seen[i] = 1'b0;
      rec_last[i] = '0;
      ready_before[i] = 1'b0;
      mid_ctu_stalls[i] = 0;
      lane_ctu_cycles_min[i] = 0;
      lane_ctu_cycles_max[i] = 0;
      lane_ctus_timed[i] = 0;
      arb_since[i] = ARB_NONE;
      arb_hist[i] = -1;
      lane_beats[i] = 0;
      reset_beats[i] = 0;
      held_full[i] = 0;
      held_entries[i] = '0;
      held_stalls[i] = 0;
      for (int j = 0; j < MAX_CTUS + 4; j++) ctu_stalls[i][j] = 0;
      tag_errors[i] = 0;
      tag_count[i] = 0;
      tag_event[i] = -1.0e12;
      tag_clear[i] = 0.0;
      for (int u = 0; u < 8; u++) unit_fill[i][u] = 0;
      active_numbers[i] = 256'd1;
      ended_numbers[i] = 256'd1;
      freed_numbers[i] = '0;
      freed_time[i] = -1.0e12;
      named_number[i] = -1;
      named_right[i] = 1'b0;
      named_cfg[i] = '0;
      coded_cfg[i] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    clk_period = 1.176;
    if ($value$plusargs("period_ns=%f", value)) clk_period = value;
    hclk_period = 2.5;
    core_rng = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    if (core_rng == 0) core_rng = 1;
    ahb_rng = 32'h7f4a_7c15 ^ (32'(seed) * 32'hc2b2_ae35);
    if (ahb_rng == 0) ahb_rng = 1;

    // test settings
    bubble_percent = 5;
    ready_mode = 3;
    early_apply = 1'b1;
    sync_from = 1000;
    start_gap = 0;
    check_idle_rec = 1'b1;
    check_idle_cmp = 1'b1;
    inject_tags = 1'b0;
    reset_tags = 1'b0;
    hold_starts = 1'b0;
    rotation = 0;
    ctu_runs = 0;
    case (test_name)
      "workload": begin case_name = "workload"; bubble_percent = 0; ready_mode = 0; sync_from = 0; end
      "stall", "stalls": begin case_name = "random"; bubble_percent = 20; ready_mode = 2; ctu_runs = 3; end
      "endburst": begin case_name = "endburst"; bubble_percent = 0; ready_mode = 0; sync_from = 1; ctu_runs = 2; end
      "apply": begin case_name = "apply"; start_gap = 300; end
      "core_reset": begin case_name = "random"; ctu_runs = 3; end
      "ahb_reset": begin case_name = "apply"; ctu_runs = 7; early_apply = 1'b0; end
      "bounds": begin case_name = "bounds"; rotation = 1; end
      "longest": case_name = "longest";
      "tagerr": case_name = "tagerr";
      "random": begin case_name = "random"; bubble_percent = 10; ready_mode = 1; start_gap = 50; rotation = 2; end
      "registers": begin case_name = "apply"; ctu_runs = 1; inject_tags = 1'b1; end
      "numbers": begin
        case_name = "workload";
        bubble_percent = 0;
        ready_mode = 0;
        early_apply = 1'b0;
        hold_starts = 1'b1;
        apply_block = 1'b1;
        ctu_runs = 1 + SWEEP_POINTS + 2 * RESET_OFFSETS;
      end
      default: stop_run({"unknown test ", test_name});
    endcase
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    case_dir = {case_root, "/", case_name};
    $display("test %s, case %s, lane i coded with case lane i + %0d, seed %0d, clk period %0.3f ns", test_name, case_dir,
             rotation, seed, clk_period);

    if (!load_case()) stop_run("case files not loaded");
    if (ctu_runs == 0 || (ctu_runs > ctu_count && test_name != "ahb_reset" && test_name != "numbers")) ctu_runs = ctu_count;
    check_model_against_case();
    if (errors > 0) stop_run("the case files and the bench coder differ");
    cycle_limit = 8000 * (ctu_runs + 4) + 20000;
    if (test_name == "registers")
      for (int i = 0; i < MAX_LANES; i++) lane_delay[i] = 700 * i;
    if (test_name == "core_reset" || test_name == "random" || test_name == "apply")
      for (int i = 0; i < MAX_LANES; i++) lane_delay[i] = core_below(600);
    if (test_name == "endburst")
      for (int i = 0; i < MAX_LANES; i++) lane_delay[i] = 900 * i;
    if (hold_starts || test_name == "ahb_reset")
      for (int i = 0; i < MAX_LANES; i++) lane_start_time[i] = NEVER;
    bench_ready = 1'b1;
  end

  // clocks

  initial begin
    wait (bench_ready);
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    wait (bench_ready);
    #0.37;
    forever begin
      #(hclk_period / 2.0) hclk = ~hclk;
    end
  end

  // AHB outputs are constant

  always @(negedge hclk) begin
    if (bench_ready && hresetn && lanes > 0) begin
      if (hreadyout !== 1'b1) fail("hreadyout is not 1");
      if (hresp !== 1'b0) fail("hresp is not OKAY");
    end
  end

endmodule
