// Directed traffic and its scoreboard

// The directed runs keep the reset prototypes, zero offsets, identity slot
// and output maps, so the bench computes every output sample itself with
// reference_window. What it cannot know exactly is when a reset or an MBIST
// run begins and ends, so each such disturbance is kept as cycle bounds, and
// a sample near a bound may be valid or not. A valid sample must always be
// exact.

localparam int MAX_FRAMES = 4096;
localparam longint UNKNOWN = 64'h3FFF_FFFF_FFFF_FFFF;

// STATUS is a copy of the core's flags a few cycles late, and the busy flag
// may outlast a sweep by two cycles. A busy reading therefore bounds the end
// only from its address cycle less this margin.
localparam int STATUS_LAG = 8;

typedef enum int {
  SOURCE_IDLE,
  SOURCE_TRAFFIC,
  SOURCE_VECTORS
} source_t;

typedef struct {
  longint begin_lo;
  longint begin_hi;
  longint end_lo;
  longint end_hi;
  logic [3:0] windows;
  bit unlocks;
} disturbance_t;

source_t input_source = SOURCE_IDLE;
bit traffic_stop = 0;
bit scoreboard_on = 0;

disturbance_t disturbances [$];

int frame_count = 0;
int segment_first_frame = 0;
longint frame_start [MAX_FRAMES];
int sample_i [MAX_FRAMES][32];
int sample_q [MAX_FRAMES][32];
int frame_position = 0;
int current_frame = 0;
int slot_order [32];

logic [3:0] bench_window_enable = 4'h0;
int bench_depth [32];
int bench_correction_i [32];
int bench_correction_q [32];

int out_frame_index = -1;
int expected_frame = -1;
int expected_i [32];
int expected_q [32];
bit expected_known [32];
int frame_valid_positions = 0;
int full_frames = 0;
longint valid_samples_checked = 0;

task automatic reset_bench_configuration();
  set_bench_windows(4'h0);
  for (int p = 0; p < 32; p++) begin
    bench_depth[p] = 0;
    bench_correction_i[p] = 16384;
    bench_correction_q[p] = 0;
  end
endtask

// Inputs
always @(posedge core_clk) begin
  #(DRIVE_DELAY_NS);
  case (input_source)
    SOURCE_TRAFFIC: drive_traffic();
    SOURCE_VECTORS: drive_vector_line();
    default: drive_idle();
  endcase
end

task automatic drive_idle();
  in_valid = 1'b0;
  in_frame = 1'b0;
  in_slot = '0;
  in_i = '0;
  in_q = '0;
endtask

function automatic int random_sample();
  // a quarter of the samples are small, to keep some windows out of saturation
  if ($urandom_range(3, 0) == 0)
    return $urandom_range(255, 0) - 128;
  return $urandom_range(4095, 0) - 2048;
endfunction

task automatic drive_traffic();
  int slot;
  int pick;
  if (frame_position == 0) begin
    if (traffic_stop) begin
      traffic_stop = 0;
      input_source = SOURCE_IDLE;
      drive_idle();
      return;
    end
    if (frame_count >= MAX_FRAMES)
      fail($sformatf("directed traffic ran past %0d frames", MAX_FRAMES));
    current_frame = frame_count;
    frame_start[current_frame] = cycle;

    // slots in a fresh order every frame
    for (int k = 0; k < 32; k++)
      slot_order[k] = k;
    for (int k = 31; k > 0; k--) begin
      pick = $urandom_range(k, 0);
      slot = slot_order[k];
      slot_order[k] = slot_order[pick];
      slot_order[pick] = slot;
    end
    for (int p = 0; p < 32; p++) begin
      sample_i[current_frame][p] = random_sample();
      sample_q[current_frame][p] = random_sample();
    end
    frame_count++;
  end

  slot = slot_order[frame_position];
  in_valid = 1'b1;
  in_frame = (frame_position == 0);
  in_slot = slot[4:0];
  in_i = sample_i[current_frame][slot][11:0];
  in_q = sample_q[current_frame][slot][11:0];
  frame_position = (frame_position + 1) % 32;
endtask

task automatic start_traffic();
  segment_first_frame = frame_count;
  frame_position = 0;
  traffic_stop = 0;
  input_source = SOURCE_TRAFFIC;
endtask

task automatic stop_traffic();
  traffic_stop = 1;
  wait (input_source == SOURCE_IDLE);
endtask

// Disturbances: a reset, an MBIST run or windows enabled in traffic, bounded
// in core cycles. Each keeps the window enables that apply after it.
function automatic int begin_disturbance(input longint begin_lo, input longint begin_hi, input bit unlocks = 1);
  disturbance_t entry;
  entry.begin_lo = begin_lo;
  entry.begin_hi = begin_hi;
  entry.end_lo = begin_lo;
  entry.end_hi = UNKNOWN;
  entry.windows = bench_window_enable;
  entry.unlocks = unlocks;
  disturbances.push_back(entry);
  return disturbances.size() - 1;
endfunction

function automatic void set_bench_windows(input logic [3:0] mask);
  bench_window_enable = mask;
  if (disturbances.size() > 0)
    disturbances[disturbances.size() - 1].windows = mask;
endfunction

// A busy STATUS seen after the end was noted reopens the disturbance
function automatic void note_busy(input int index, input longint sampled_after, input longint seen_at);
  if (disturbances[index].begin_hi > seen_at)
    disturbances[index].begin_hi = seen_at;
  if (disturbances[index].end_lo < sampled_after - STATUS_LAG)
    disturbances[index].end_lo = sampled_after - STATUS_LAG;
  if (disturbances[index].end_hi != UNKNOWN && disturbances[index].end_hi <= sampled_after)
    disturbances[index].end_hi = UNKNOWN;
endfunction

function automatic void note_waiting(input int index, input longint sampled_after);
  if (disturbances[index].end_lo < sampled_after - STATUS_LAG)
    disturbances[index].end_lo = sampled_after - STATUS_LAG;
endfunction

function automatic void note_end(input int index, input longint seen_at);
  if (disturbances[index].begin_hi > seen_at)
    disturbances[index].begin_hi = seen_at;
  disturbances[index].end_hi = seen_at;
endfunction

// First frame that started after a cycle, or frame_count if none yet
function automatic int first_frame_after(input longint when);
  int low;
  int high;
  int middle;
  low = 0;
  high = frame_count;
  while (low < high) begin
    middle = (low + high) / 2;
    if (frame_start[middle] > when)
      high = middle;
    else
      low = middle + 1;
  end
  return low;
endfunction

function automatic int window_holdoff(input int window);
  int deepest;
  deepest = 0;
  for (int b = 0; b < 8; b++)
    if (bench_depth[8 * window + b] > deepest)
      deepest = bench_depth[8 * window + b];
  return deepest + 1 + 2 * (TAPS - 1);
endfunction

// Class of output frame j in one window, after disturbance index ended
function automatic frame_class_t class_after(input int index, input int j, input int window);
  int holdoff;
  int first_lo;
  int first_hi;

  // started during it
  if (frame_start[j] <= disturbances[index].end_lo)
    return FRAME_INVALID;

  // hold-off from the first frame start after its end
  if (!disturbances[index].windows[window])
    return FRAME_INVALID;
  holdoff = window_holdoff(window);
  first_lo = first_frame_after(disturbances[index].end_lo);
  if (j < first_lo + holdoff)
    return FRAME_INVALID;
  if (disturbances[index].end_hi == UNKNOWN)
    return FRAME_EITHER;
  first_hi = first_frame_after(disturbances[index].end_hi);
  if (first_hi < frame_count && j >= first_hi + holdoff)
    return FRAME_VALID;
  return FRAME_EITHER;
endfunction

// Class of output frame j in one window in output cycle now. A reset or
// MBIST run also takes the samples already in the pipeline: from the cycle it
// certainly began they leave invalid, and before that they may.
function automatic frame_class_t frame_class(input int j, input int window, input longint now);
  longint start;
  bit in_flight;
  frame_class_t result;
  start = frame_start[j];
  in_flight = 0;
  for (int index = disturbances.size() - 1; index >= 0; index--) begin
    if (disturbances[index].begin_lo > now)
      continue;
    if (start < disturbances[index].begin_hi) begin
      if (disturbances[index].unlocks) begin
        if (now >= disturbances[index].begin_hi)
          return FRAME_INVALID;
        in_flight = 1;
      end
      continue;
    end
    result = class_after(index, j, window);
    if (in_flight && result != FRAME_INVALID)
      return FRAME_EITHER;
    return result;
  end
  return FRAME_INVALID;
endfunction

// out_frame is certain for a frame that left before the latest disturbance
// began, or started after it had certainly ended
function automatic bit frame_mark_required(input int j);
  longint start;
  start = frame_start[j];
  for (int index = disturbances.size() - 1; index >= 0; index--) begin
    if (disturbances[index].begin_lo > start + L0 || !disturbances[index].unlocks)
      continue;
    return disturbances[index].end_hi != UNKNOWN && start > disturbances[index].end_hi;
  end
  return 0;
endfunction

function automatic string cycle_text(input longint value);
  return (value == UNKNOWN) ? "unknown" : $sformatf("%0d", value);
endfunction

// The disturbance behind a frame's class, for failure messages
function automatic string explain_frame(input int j);
  longint start;
  string text;
  start = frame_start[j];
  text = $sformatf("frame %0d started at cycle %0d", j, start);
  for (int index = disturbances.size() - 1; index >= 0; index--) begin
    if (disturbances[index].begin_lo > cycle)
      continue;
    text = {text, $sformatf("; the last disturbance began in cycles %0d to %s and was still busy in cycle %0d",
                            disturbances[index].begin_lo, cycle_text(disturbances[index].begin_hi), disturbances[index].end_lo)};
    if (disturbances[index].end_hi != UNKNOWN)
      text = {text, $sformatf(", idle by cycle %0d", disturbances[index].end_hi)};
    if (start > disturbances[index].end_lo)
      text = {text, $sformatf(", so the hold-off counts from frame %0d or %0d", first_frame_after(disturbances[index].end_lo),
                              first_frame_after(disturbances[index].end_hi))};
    break;
  end
  return text;
endfunction

task automatic compute_expected(input int j);
  int source;
  int window_i [8];
  int window_q [8];
  int coefficient_i [8];
  int coefficient_q [8];
  int result_i [8];
  int result_q [8];
  bit known;
  for (int w = 0; w < 4; w++) begin
    known = 1;
    for (int b = 0; b < 8; b++) begin
      source = j - FRAME_DELAY - bench_depth[8 * w + b];
      if (source < segment_first_frame || source < 0) begin
        known = 0;
        window_i[b] = 0;
        window_q[b] = 0;
      end else begin
        window_i[b] = sample_i[source][8 * w + b];
        window_q[b] = sample_q[source][8 * w + b];
      end
      coefficient_i[b] = bench_correction_i[8 * w + b];
      coefficient_q[b] = bench_correction_q[8 * w + b];
    end
    reference_window(window_i, window_q, coefficient_i, coefficient_q, result_i, result_q);
    for (int b = 0; b < 8; b++) begin
      expected_i[8 * w + b] = result_i[b];
      expected_q[8 * w + b] = result_q[b];
      expected_known[8 * w + b] = known;
    end
  end
  expected_frame = j;
endtask

// Output check, once per core cycle
always @(negedge core_clk)
  if (scoreboard_on)
    check_output_cycle();

task automatic check_output_cycle();
  int j;
  int position;
  int window;
  frame_class_t expected_class;

  while (out_frame_index + 1 < frame_count && frame_start[out_frame_index + 1] + L0 <= cycle)
    out_frame_index++;
  j = out_frame_index;
  position = -1;
  if (j >= 0 && cycle < frame_start[j] + L0 + 32)
    position = int'(cycle - frame_start[j] - L0);

  if (position < 0) begin
    if (out_valid !== 1'b0 || out_frame !== 1'b0 || out_slot !== '0 || out_i !== '0 || out_q !== '0)
      fail($sformatf("output active outside any output frame (valid %b, frame %b, slot %0d)", out_valid, out_frame, out_slot));
    return;
  end

  if (expected_frame != j)
    compute_expected(j);
  window = position / 8;
  expected_class = frame_class(j, window, cycle);

  if (out_valid === 1'b1) begin
    if (expected_class == FRAME_INVALID)
      fail($sformatf("out_valid high in output frame %0d, position %0d, which must be invalid, with out_i %0d out_q %0d against %0d %0d from its samples (%s)",
                     j, position, sign_extend12(out_i), sign_extend12(out_q), expected_i[position], expected_q[position], explain_frame(j)));
    if (!expected_known[position])
      fail($sformatf("out_valid high in output frame %0d, position %0d, whose samples predate the traffic", j, position));
    if (out_slot !== position[4:0])
      fail($sformatf("output frame %0d, position %0d: out_slot %0d, expected %0d", j, position, out_slot, position));
    if (out_i !== expected_i[position][11:0] || out_q !== expected_q[position][11:0])
      fail($sformatf("output frame %0d, position %0d: out_i %0d out_q %0d, expected %0d %0d", j, position,
                     sign_extend12(out_i), sign_extend12(out_q), expected_i[position], expected_q[position]));
    valid_samples_checked++;
    frame_valid_positions++;
  end else if (out_valid === 1'b0) begin
    if (expected_class == FRAME_VALID)
      fail($sformatf("out_valid low in output frame %0d, position %0d, which must be valid (%s)", j, position, explain_frame(j)));
    if (out_slot !== '0 || out_i !== '0 || out_q !== '0)
      fail($sformatf("output frame %0d, position %0d: out_slot, out_i or out_q not zero with out_valid low", j, position));
  end else begin
    fail("out_valid unknown");
  end

  if (position == 0) begin
    if (out_frame !== 1'b1 && frame_mark_required(j))
      fail($sformatf("out_frame missing at the start of output frame %0d", j));
  end else if (out_frame !== 1'b0) begin
    fail($sformatf("out_frame high at position %0d of output frame %0d", position, j));
  end

  if (position == 31) begin
    if (frame_valid_positions == 32)
      full_frames++;
    frame_valid_positions = 0;
  end else if (position == 0) begin
    frame_valid_positions = (out_valid === 1'b1) ? 1 : 0;
  end
endtask

task automatic wait_full_frames(input int count, input int timeout_frames, input string what);
  int target;
  longint limit;
  target = full_frames + count;
  limit = cycle + 32 * timeout_frames;
  while (full_frames < target) begin
    @(posedge core_clk);
    if (cycle > limit)
      fail($sformatf("%s: %0d fully valid output frames not seen within %0d frames", what, count, timeout_frames));
  end
endtask
