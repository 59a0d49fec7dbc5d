// Shared constants and types of the demodulator.
package demod_pkg;

  // STREAMS AND WINDOWS
  localparam int NUM_STREAMS = 48;
  localparam int NUM_LE_STREAMS = 40;
  localparam int NUM_ZIGBEE_CHANNELS = 16;
  localparam int NUM_LE_WINDOWS = 160;
  localparam int NUM_WINDOWS = 224;
  localparam int WINDOW_CHIPS = 32;
  localparam int CHIP_BITS = 3;
  localparam int WINDOW_BITS = 2 * CHIP_BITS * WINDOW_CHIPS;  // 192
  localparam int REVISIT_CYCLES = 48;

  // Tags 4, 9, ..., 39 carry LE Coded and 802.15.4.
  function automatic logic dual_stream(logic [5:0] tag);
    return tag == 6'd4 || tag == 6'd9 || tag == 6'd14 || tag == 6'd19 ||
           tag == 6'd24 || tag == 6'd29 || tag == 6'd34 || tag == 6'd39;
  endfunction

  // CORRELATOR LATENCY
  // Cycles from in_valid to out_valid of demod_correlator, which depend on FREQ_HYPOTHESES.
  function automatic int correlator_latency(int hypotheses);
    return (hypotheses == 2) ? 5 : (hypotheses == 4) ? 7 : 8;
  endfunction

  // CONTEXT WORDS
  localparam int FRONT_BITS = 128;
  localparam int BACK_BITS = 64;

  // STREAM MODES
  localparam logic [1:0] MODE_SEARCH = 2'd0;
  localparam logic [1:0] MODE_LE_PREAMBLE = 2'd1;
  localparam logic [1:0] MODE_LE_TRACK = 2'd2;
  localparam logic [1:0] MODE_ZIGBEE_TRACK = 2'd3;

  // CLOSING STATUS
  localparam logic [1:0] STATUS_CRC_OK = 2'd0;
  localparam logic [1:0] STATUS_CRC_BAD = 2'd1;
  localparam logic [1:0] STATUS_FIFO_FULL = 2'd2;
  localparam logic [1:0] STATUS_SIGNAL_LOST = 2'd3;

  // BEAT KINDS ON FRAME_TUSER
  localparam logic [1:0] BEAT_PAYLOAD = 2'b00;
  localparam logic [1:0] BEAT_HEADER = 2'b01;
  localparam logic [1:0] BEAT_CLOSING = 2'b10;

  // CONFIGURATION AS SEEN BY THE CORE
  typedef struct packed {
    logic [47:0] stream_enable;
    logic [11:0] le_threshold;
    logic [11:0] zigbee_threshold;
    logic [1:0]  le_chip_shift;
    logic [1:0]  zigbee_chip_shift;
    logic [1:0]  soft_shift;
    logic [3:0]  phase_shift;
    logic [3:0]  integral_shift;
    logic [3:0]  timing_threshold;
    logic [3:0]  zigbee_frequency_step;
    logic [3:0]  preamble_timeout;
    logic [31:0] access_address;
    logic [23:0] crc_init;
  } config_t;

  localparam int CONFIG_BITS = $bits(config_t);

  // CORE COUNTERS SEEN BY THE FABRIC
  typedef struct packed {
    logic [15:0] tag_errors;
    logic [15:0] revisit_errors;
    logic [15:0] aborts;
    logic [15:0] frames;
    logic [31:0] sample_count;
  } status_t;

  localparam int STATUS_BITS = $bits(status_t);

  // CONTEXT WORD VIEWS
  // The mode in the back word selects the view of both words. The two front views share theta
  // in bits [15:0], and the back views share their first five fields at the top of the word.

  typedef struct packed {
    logic signed [5:0] q;
    logic signed [5:0] i;
  } sub_block_t;

  // front word [119:0] in SEARCH, LE_PREAMBLE and ZIGBEE_TRACK
  typedef struct packed {
    sub_block_t [2:0]  zigbee_history;             // [0] is the newest sub-block
    logic signed [6:0] zigbee_accumulator_q;
    logic signed [6:0] zigbee_accumulator_i;
    sub_block_t [2:0]  le_history;
    logic signed [8:0] le_accumulator_q;
    logic signed [8:0] le_accumulator_i;
    logic [15:0]       theta;
  } front_search_t;

  // front word [127:0] in LE_TRACK
  typedef struct packed {
    logic signed [5:0] partial;
    logic signed [5:0] held;
    logic [79:0]       path_metrics;               // state n in [10n+9:10n]
    logic signed [9:0] symbol_q;
    logic signed [9:0] symbol_i;
    logic [15:0]       theta;
  } front_track_t;

  // back word [63:0] in SEARCH and LE_TRACK
  typedef struct packed {
    logic [1:0]         mode;
    logic [3:0]         sample_counter;
    logic signed [11:0] frequency;
    logic signed [7:0]  pending;
    logic               front_clear;               // next sample reads the front word as reset
    logic [3:0]         completion_counter;        // c_done
    logic signed [3:0]  timing_integrator;
    logic               skip;
    logic [1:0]         quadrant;
    logic [2:0]         symbol_position;
    logic [1:0]         coding;                    // CODING_BLOCK1 to CODING_S2
    logic [11:0]        step_index;                // next step
    logic               length_known;
    logic [7:0]         length;
  } back_le_t;

  // back word [63:0] in LE_PREAMBLE. The head candidate of the check sweep takes the bits that
  // hold the frequency and the pending correction in the other views; the front end steps the
  // NCO by neither in LE_PREAMBLE.
  typedef struct packed {
    logic [1:0]         mode;
    logic [3:0]         sample_counter;
    logic [7:0]         candidate_level;
    logic [3:0]         candidate_sector;          // sector of B[H-1], 22.5 degree steps
    logic [7:0]         middle_level;              // level at the middle of this check sweep
    logic               front_clear;
    logic [1:0]         locked_phase;
    logic [8:0]         timer;
    logic [2:0]         candidate_hypothesis;
    logic [7:0]         peak;
    logic [7:0]         aligned;
    logic [2:0]         width;                     // updates in the flat top of the peak, less one
    logic               widening;
    logic               candidate_found;
    logic [1:0]         candidate_position;        // sweep position, 0 to 3
  } back_preamble_t;

  // back word [63:0] in ZIGBEE_TRACK
  typedef struct packed {
    logic [1:0]         mode;
    logic [3:0]         sample_counter;
    logic signed [11:0] frequency;
    logic [7:0]         early;
    logic               front_clear;
    logic [1:0]         tracked_phase;
    logic signed [3:0]  timing_integrator;
    logic [7:0]         peak;
    logic [4:0]         chip_count;
    logic [1:0]         state;
    logic [8:0]         symbol_count;
    logic [6:0]         length;                    // first PHR nibble until the second arrives
  } back_zigbee_t;

  localparam int FRONT_SEARCH_BITS = $bits(front_search_t);
  localparam int BACK_PREAMBLE_BITS = $bits(back_preamble_t);

  // LE CODED BLOCK AND CODING
  localparam logic [1:0] CODING_BLOCK1 = 2'd0;
  localparam logic [1:0] CODING_UNKNOWN = 2'd1;     // block 2, S not yet known
  localparam logic [1:0] CODING_S8 = 2'd2;
  localparam logic [1:0] CODING_S2 = 2'd3;

  // 802.15.4 TRACKING STATES
  localparam logic [1:0] ZIGBEE_PREAMBLE = 2'd0;
  localparam logic [1:0] ZIGBEE_SFD = 2'd1;
  localparam logic [1:0] ZIGBEE_PHR = 2'd2;
  localparam logic [1:0] ZIGBEE_PSDU = 2'd3;

  // LE CODED TRELLIS
  localparam logic [11:0] LE_FIRST_STEP = 12'd4;
  localparam logic [11:0] LE_TERM1_STEP = 12'd36;
  localparam logic [11:0] LE_LENGTH_STEP = 12'd42;
  localparam logic [9:0]  PATH_METRIC_START = 10'd64;

  // TRACEBACK REQUEST KINDS
  localparam logic [1:0] TRACEBACK_NORMAL = 2'd0;
  localparam logic [1:0] TRACEBACK_LENGTH = 2'd1;
  localparam logic [1:0] TRACEBACK_FLUSH_FIRST = 2'd2;
  localparam logic [1:0] TRACEBACK_FLUSH_SECOND = 2'd3;

  // FRAME EVENT KINDS
  localparam logic [2:0] FRAME_EVENT_ACQUIRE = 3'd0;
  localparam logic [2:0] FRAME_EVENT_HEADER = 3'd1;
  localparam logic [2:0] FRAME_EVENT_SYMBOL = 3'd2;
  localparam logic [2:0] FRAME_EVENT_LOST = 3'd3;

  // VITERBI
  localparam int VITERBI_ACS_LATENCY = 2;

endpackage
