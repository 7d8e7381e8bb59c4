// ============================================================================
// pbex_pkg.sv : sizes, codes and internal bus types
// ============================================================================
package pbex_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int LANES        = 2;
  localparam int COLUMNS      = 4;
  localparam int BANKS        = 2;
  localparam int MAX_BURSTS   = 64;
  localparam int MAX_ZONES    = 8;
  localparam int PROFILES     = 13;
  localparam int ABORT_CAUSES = 8;

  // Pipeline depths between the units
  localparam int PERM_STAGES  = 3;
  localparam int DEMAP_STAGES = 3;

  // Map deadline: two symbol times of 1,152 samples at eleven clocks a sample
  localparam int MAP_DEADLINE = 25344;

  // ------------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------------
  localparam logic [1:0] PERM_PUSC = 2'd0;
  localparam logic [1:0] PERM_FUSC = 2'd1;
  localparam logic [1:0] PERM_AMC  = 2'd2;

  localparam logic [1:0] MOD_QPSK  = 2'd0;
  localparam logic [1:0] MOD_16QAM = 2'd1;
  localparam logic [1:0] MOD_64QAM = 2'd2;

  localparam logic [6:0] TAG_FCH   = 7'd64;
  localparam logic [6:0] TAG_MAP   = 7'd65;

  localparam logic [2:0] CAUSE_HCS       = 3'd0;
  localparam logic [2:0] CAUSE_CRC       = 3'd1;
  localparam logic [2:0] CAUSE_FORMAT    = 3'd2;
  localparam logic [2:0] CAUSE_OVERFLOW  = 3'd3;
  localparam logic [2:0] CAUSE_FCH       = 3'd4;
  localparam logic [2:0] CAUSE_TIMEOUT   = 3'd5;
  localparam logic [2:0] CAUSE_AXI_RESET = 3'd6;
  localparam logic [2:0] CAUSE_CUT       = 3'd7;

  // ------------------------------------------------------------------------
  // Configuration from the AXI domain, read by the core on timed paths
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic                      enable;
    logic [4:0]                idcell;
    logic [1:0]                segment;
    logic [PROFILES-1:0][1:0]  profile;
  } config_t;

  // Status from the core domain, read by the AXI domain on timed paths
  typedef struct packed {
    logic                                frame_active;
    logic [15:0]                         frames;
    logic [ABORT_CAUSES-1:0][7:0]        aborts;
  } status_t;

  // ------------------------------------------------------------------------
  // Zone table entry, written by the parser
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0] start;
    logic [1:0] perm;
    logic [4:0] permbase;
    logic       use_all_sc;
    logic       layers;
  } zone_t;

  // ------------------------------------------------------------------------
  // Burst table word
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [28:0] spare;
    logic [2:0]  boost;
    logic [1:0]  modulation;
    logic [2:0]  zone;
    logic [5:0]  subchannels;
    logic [5:0]  subchannel;
    logic [6:0]  symbols;
    logic [7:0]  symbol;
  } burst_word_t;

  // ------------------------------------------------------------------------
  // Gather step, one a cycle, from the sequencer to the permutation engines
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic [1:0] column;
    logic [1:0] phase;
    logic [5:0] index;
  } lane_step_t;

  typedef struct packed {
    logic [1:0] perm;
    logic [4:0] permbase;
    logic       use_all_sc;
    logic [5:0] subchannel;
  } zone_step_t;

  // Sideband that travels with the gather data to the demapper and packer
  typedef struct packed {
    logic [1:0] modulation;
    logic [2:0] boost;
    logic       layers;
    logic [6:0] tag;
    logic       slot_last;
    logic       burst_last;
  } side_t;

endpackage
