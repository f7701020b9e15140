package rdd_bench_pkg;
  import rdd_model_pkg::*;

  int errors = 0;
  longint unsigned core_cycle = 0;
  real reset_minimum_ns = 272.34;

  // register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] EVENTS = 8'h08;
  localparam logic [7:0] IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] ROLL_WIDTH = 8'h10;
  localparam logic [7:0] RAW_BASE = 8'h14;
  localparam logic [7:0] CMD_CHANNEL = 8'h18;
  localparam logic [7:0] CMD_COLUMNS = 8'h1C;
  localparam logic [7:0] CMD_START_FRAC = 8'h20;
  localparam logic [7:0] CMD_START_INT = 8'h24;
  localparam logic [7:0] CMD_STEP_FRAC = 8'h28;
  localparam logic [7:0] CMD_STEP_INT = 8'h2C;
  localparam logic [7:0] CMD_GO = 8'h30;
  localparam logic [7:0] READOUT_STATUS = 8'h34;
  localparam logic [7:0] ROLL_OVERRUNS = 8'h38;
  localparam logic [7:0] WORD_COUNT = 8'h40;
  localparam logic [7:0] BLOCK_COUNT = 8'h50;
  localparam logic [7:0] ID = 8'h60;

  localparam logic [31:0] READOUT_DONE = 32'h1;
  localparam logic [31:0] CMD_REFUSED = 32'h2;
  localparam logic [31:0] ROLL_OVERRUN = 32'h4;
  localparam logic [31:0] RESET_ENDED = 32'h8;
  localparam logic [31:0] INDEX_ERROR = 32'h10;
  localparam logic [31:0] RECORD_FULL = 32'h20;
  // what a readout clears before its GO when other events must stay
  localparam logic [31:0] KEEP_EVENTS = READOUT_DONE | CMD_REFUSED;

  localparam int BOUNDARIES_PER_WORD = 4;

  typedef struct {
    command_t        command;
    snapshot_t       low;
    snapshot_t       high;
    int              first_record;
    int              first_request;
    longint unsigned go_cycle;
    int              delivered;
    bit              aborted;
    int              items;
    longint unsigned last_cycle;
  } readout_t;

  typedef struct {
    logic [7:0]  address;
    logic [31:0] mask;
    logic [31:0] reset;
  } register_t;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, reason);
  endfunction

  // hub
  logic [127:0]    hub_memory[int unsigned];
  int              hub_latency_min = 4;
  int              hub_latency_max = 4;
  bit              hub_reorder = 0;
  int              hub_request_stall = 0;
  int              hub_stall_length = 1;
  int              hub_response_stall = 0;
  int              hub_requests[$];
  longint unsigned hub_request_cycle[$];
  int              hub_tags[$];
  int              hub_outstanding = 0;
  int              hub_peak_outstanding = 0;
  longint unsigned hub_responses = 0;
  int              hub_waiting = 0;
  int              hub_refused = 0;
  // Set once the bench has read READOUT_STATUS.ACTIVE low after the last GO or ABORT
  // write and after the last reset; the hub then checks rd_rsp_ready high in every
  // cycle (interface reference, Read request and read data: high while idle).
  bit              readout_idle = 0;
  int              last_go_ticket = -1;
  longint unsigned hub_idle_cycles = 0;

  // renderer sink, ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_BURSTS = 3;
  int              sink_mode = READY_HIGH;
  int              sink_ready_percent = 50;
  int              sink_high_longest = 40;
  int              sink_low_longest = 12;
  record_t         received[$];
  longint unsigned received_cycle[$];
  int              received_pix[$];
  int              sink_stalled = 0;

  // configuration master
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } access_t;
  access_t         cfg_queue[$];
  int              cfg_tickets = 0;
  int              cfg_completed = 0;
  logic [31:0]     cfg_results[int];
  bit              cfg_cut[int];
  longint unsigned cfg_done_cycle[int];
  int              cfg_response_stall = 0;
  // GO writes performed since the last rst_cfg_n, which the GO toggle follows
  int              go_writes = 0;
  // a write may present its address and data apart: longest gap in cycles, and
  // the order (0 either, 1 address first, 2 data first)
  int              cfg_split = 0;
  int              cfg_split_order = 0;

  // front end
  int              front_words_left = 0;
  int              front_gap_percent = 0;
  int              front_channel_weight[4] = '{default: 1};
  bit              front_recording = 0;
  int              front_sent[4] = '{default: 0};
  int              front_pattern_words = 0;
  // words sent in place of the generator from word 0 of every channel
  word_t           front_script[$];
  logic [5:0]      raw_base = '0;

  // roll expectation: 0 none, 1 may be delivered, 2 must be delivered
  localparam int ROLL_NONE = 0;
  localparam int ROLL_MAYBE = 1;
  localparam int ROLL_REQUIRED = 2;
  int              roll_state = ROLL_NONE;
  int              roll_width = 2;
  record_t         roll_expected[$];
  int              roll_expected_state[$];

  function automatic int unsigned raw_address(int channel, int word);
    return (int'(raw_base) << 22) + (channel << 20) + word;
  endfunction

  // acquisition start: the record, the hub's word numbers and the roll columns restart
  function automatic void restart_record();
    for (int channel = 0; channel < 4; channel++) begin
      clear_record(channel);
      front_sent[channel] = 0;
    end
    roll_expected.delete();
    roll_expected_state.delete();
  endfunction

endpackage
