// ============================================================================
// map_parser.sv : FCH and DL-MAP parser with burst table
// ============================================================================
module map_parser
  import pbex_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Map bytes
  input  logic                   map_valid,
  output logic                   map_ready,
  input  logic [7:0]             map_data,
  input  logic                   map_last,

  // Frame control
  input  config_t                cfg,
  input  logic                   frame_started,
  input  logic                   expect_fch,
  input  logic                   expect_map,
  input  logic                   frame_abort,
  input  logic [7:0]             map_last_row_start,
  input  logic [4:0]             map_last_subchannel,

  // Results
  output logic                   fch_done,
  output logic [7:0]             fch_map_length,
  output logic                   map_done,
  output logic [6:0]             burst_count,
  output logic [3:0]             zone_count,
  output zone_t [MAX_ZONES-1:0]  zones,
  output logic [8:0]             last_symbol,
  output logic                   parse_abort,
  output logic [2:0]             parse_abort_cause,

  // Burst table read port
  input  logic                   bt_read,
  input  logic [5:0]             bt_address,
  output logic [63:0]            bt_read_data
);

  // ==========================================================================
  // Constants and types
  // ==========================================================================
  localparam logic [4:0]  FIRST_IE_BYTE = 5'd19;
  localparam logic [10:0] MIN_LENGTH    = 11'd23;
  localparam logic [7:0]  TYPE_DL_MAP   = 8'd2;
  localparam logic [31:0] CRC_RESIDUE   = 32'hDEBB_20E3;

  typedef enum logic [1:0] {
    ROLE_DROP,
    ROLE_FCH,
    ROLE_MAP
  } role_t;

  // IE being read from the nibble stream
  typedef struct packed {
    logic        active;
    logic [3:0]  diuc;
    logic [1:0]  header;
    logic [8:0]  left;
    logic        zone;
    logic        length_ok;
    logic [3:0]  length_high;
    logic [31:0] body;
  } ie_state_t;

  typedef struct packed {
    ie_state_t   state;
    logic        complete;
  } ie_step_t;

  // ==========================================================================
  // Functions
  // ==========================================================================

  // IEEE 802.3 CRC-32, reflected, one byte least significant bit first
  function automatic logic [31:0] crc32_update(logic [31:0] state, logic [7:0] data);
    logic [31:0] next;
    next = state;
    for (int index = 0; index < 8; index++) begin
      if (next[0] ^ data[index]) begin
        next = (next >> 1) ^ 32'hEDB8_8320;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  // HCS, x^8 + x^2 + x + 1, most significant bit first
  function automatic logic [7:0] crc8_update(logic [7:0] state, logic [7:0] data);
    logic [7:0] next;
    next = state;
    for (int index = 7; index >= 0; index--) begin
      if (next[7] ^ data[index]) begin
        next = (next << 1) ^ 8'h07;
      end else begin
        next = next << 1;
      end
    end
    return next;
  endfunction

  // Base-4 digits each weigh 1 modulo 3
  function automatic logic [1:0] modulo3(logic [7:0] value);
    logic [3:0] digit_sum;
    logic [1:0] result;
    digit_sum = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
    case (digit_sum)
      4'd1, 4'd4, 4'd7, 4'd10: result = 2'd1;
      4'd2, 4'd5, 4'd8, 4'd11: result = 2'd2;
      default:                 result = 2'd0;
    endcase
    return result;
  endfunction

  // One nibble of the IE stream
  function automatic ie_step_t ie_step(ie_state_t state, logic [3:0] nibble);
    ie_step_t   result;
    logic [7:0] length;
    result.state = state;
    result.complete = 1'b0;
    length = {state.length_high, nibble};

    if (!state.active) begin
      result.state.active = 1'b1;
      result.state.diuc = nibble;
      result.state.zone = 1'b0;
      result.state.left = 9'd8;
      case (nibble)
        4'd14:   result.state.header = 2'd3;
        4'd15:   result.state.header = 2'd2;
        default: result.state.header = 2'd0;
      endcase
    end else if (state.header == 2'd3) begin
      result.state.header = 2'd2;
    end else if (state.header == 2'd2) begin
      result.state.header = 2'd1;
      if (state.diuc == 4'd15) begin
        result.state.zone = nibble == 4'h1;
        result.state.length_high = 4'd0;
      end else begin
        result.state.length_high = nibble;
      end
    end else if (state.header == 2'd1) begin
      result.state.header = 2'd0;
      result.state.length_ok = length == 8'd4;
      result.state.left = {length, 1'b0};
      result.complete = length == 8'd0;
    end else begin
      result.state.body = {state.body[27:0], nibble};
      result.state.left = state.left - 9'd1;
      result.complete = state.left == 9'd1;
    end

    if (result.complete) begin
      result.state.active = 1'b0;
    end
    return result;
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic        gclk;
  logic        parser_enable;
  logic        byte_valid;
  logic        check_valid;
  logic        candidate_valid;
  logic        table_write;
  logic        zone_write;

  assign parser_enable = map_valid || byte_valid || check_valid || candidate_valid || frame_started || frame_abort
                      || fch_done || map_done || parse_abort || table_write || zone_write;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (parser_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Byte acceptance and message roles
  // ==========================================================================
  logic        ready;
  logic        take;
  logic        kill;
  logic        message_open;
  role_t       message_role;
  role_t       new_role;
  role_t       take_role;
  logic        fch_taken;
  logic        map_taken;
  logic        fch_good;
  logic        frame_closed;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        byte_first;
  logic        byte_is_map;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign map_ready = ready;
  assign take = map_valid && ready;

  always_comb begin
    new_role = ROLE_DROP;
    if (expect_fch && !fch_taken && !frame_closed) begin
      new_role = ROLE_FCH;
    end else if (expect_map && fch_good && !map_taken && !frame_closed) begin
      new_role = ROLE_MAP;
    end
  end

  assign take_role = message_open ? message_role : new_role;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      message_open <= 1'b0;
      message_role <= ROLE_DROP;
    end else begin
      if (take) begin
        message_open <= !map_last;
      end

      if (kill) begin
        message_role <= ROLE_DROP;
      end else if (take) begin
        message_role <= take_role;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid  <= 1'b0;
      byte_data   <= 8'd0;
      byte_last   <= 1'b0;
      byte_first  <= 1'b0;
      byte_is_map <= 1'b0;
    end else begin
      byte_valid <= take && take_role != ROLE_DROP && !kill;
      if (take) begin
        byte_data   <= map_data;
        byte_last   <= map_last;
        byte_first  <= !message_open;
        byte_is_map <= take_role == ROLE_MAP;
      end
    end
  end

  // ==========================================================================
  // Byte checks, CRCs and IE stream
  // ==========================================================================
  logic [4:0]  position;
  logic [10:0] remaining;
  logic [3:0]  length_high;
  logic        header_ok;
  logic [7:0]  hcs;
  logic [31:0] crc;
  ie_state_t   ie_state;

  logic [4:0]  position_now;
  logic [7:0]  hcs_next;
  logic [31:0] crc_next;
  logic [10:0] message_length;
  logic [7:0]  fch_length;
  logic        past_fixed;
  logic        in_ies;
  logic        ies_end;
  logic        final_byte;
  ie_step_t    high_step;
  ie_step_t    low_step;
  ie_state_t   event_state;
  logic        event_complete;
  logic        runs_past;
  logic        hcs_fault;
  logic        format_fault;
  logic        crc_fault;
  logic        fch_end;
  logic        fch_pass;
  logic        byte_fault;
  logic [2:0]  byte_cause;
  logic        byte_finish;

  always_comb begin
    position_now = byte_first ? 5'd0 : position;
    hcs_next = crc8_update(byte_first ? 8'd0 : hcs, byte_data);
    crc_next = crc32_update(byte_first ? 32'hFFFF_FFFF : crc, byte_data);
    message_length = {length_high[2:0], byte_data};
    fch_length = {length_high, byte_data[7:4]};

    // Positions after the fixed fields count down from LEN
    past_fixed = position_now == FIRST_IE_BYTE;
    in_ies = past_fixed && remaining[10:2] != 9'd0;
    ies_end = past_fixed && remaining == 11'd4;
    final_byte = past_fixed && remaining == 11'd0;

    // Two nibbles a byte, high first
    high_step = ie_step(ie_state, byte_data[7:4]);
    low_step = ie_step(high_step.state, byte_data[3:0]);
    event_complete = in_ies && (high_step.complete || low_step.complete);
    event_state = high_step.complete ? high_step.state : low_step.state;

    // A lone nibble after a completed IE is the padding
    runs_past = ies_end && high_step.state.active && low_step.state.active;

    // DL-MAP byte verdict, with the header fields found before the HCS
    hcs_fault = position_now == 5'd5 && header_ok && hcs_next != 8'd0;
    format_fault = (position_now == 5'd5 && !header_ok)
                || (position_now == 5'd6 && byte_data != TYPE_DL_MAP)
                || runs_past
                || (byte_last && !final_byte)
                || (final_byte && !byte_last);
    crc_fault = final_byte && crc_next != CRC_RESIDUE;

    // FCH verdict
    fch_end = position_now == 5'd2 || byte_last;
    fch_pass = position_now == 5'd2 && byte_last && header_ok && fch_length != 8'd0;

    if (byte_is_map) begin
      byte_fault = hcs_fault || format_fault || crc_fault;
      byte_finish = final_byte && byte_last;
      if (hcs_fault) begin
        byte_cause = CAUSE_HCS;
      end else if (format_fault) begin
        byte_cause = CAUSE_FORMAT;
      end else begin
        byte_cause = CAUSE_CRC;
      end
    end else begin
      byte_fault = fch_end && !fch_pass;
      byte_finish = fch_pass;
      byte_cause = CAUSE_FCH;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      position       <= 5'd0;
      remaining      <= 11'd0;
      length_high    <= 4'd0;
      header_ok      <= 1'b0;
      hcs            <= 8'd0;
      crc            <= 32'd0;
      ie_state       <= '0;
      fch_map_length <= 8'd0;
    end else if (byte_valid) begin
      if (position_now != FIRST_IE_BYTE) begin
        position <= position_now + 5'd1;
      end else begin
        position <= position_now;
      end

      hcs <= hcs_next;
      crc <= crc_next;

      if (position_now == 5'd1) begin
        length_high <= byte_data[3:0];
      end

      if (position_now == 5'd2) begin
        remaining <= message_length - 11'd4;
      end else begin
        remaining <= remaining - 11'd1;
      end

      case (position_now)
        5'd0:    header_ok <= byte_is_map ? !byte_data[7] : byte_data[7:2] == 6'h3F;
        5'd1:    header_ok <= header_ok && (!byte_is_map || byte_data[6]);
        5'd2:    header_ok <= header_ok && (!byte_is_map || message_length >= MIN_LENGTH);
        default: header_ok <= header_ok;
      endcase

      // Only the active flag must stay clear outside the IEs
      ie_state <= low_step.state;
      ie_state.active <= in_ies && low_step.state.active;

      if (!byte_is_map && fch_pass) begin
        fch_map_length <= fch_length;
      end
    end
  end

  // Verdict and completed IE for the table stage
  logic        check_is_map;
  logic        check_fault;
  logic [2:0]  check_cause;
  logic        check_finish;
  logic        event_rect;
  logic        event_zone;
  logic        event_length_ok;
  logic [3:0]  event_diuc;

  // Profiles padded to sixteen entries, so no DIUC reads past the table
  logic [15:0][1:0] profile_table;

  assign profile_table = {6'd0, cfg.profile};
  logic [31:2] event_body;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid     <= 1'b0;
      check_is_map    <= 1'b0;
      check_fault     <= 1'b0;
      check_cause     <= 3'd0;
      check_finish    <= 1'b0;
      event_rect      <= 1'b0;
      event_zone      <= 1'b0;
      event_length_ok <= 1'b0;
      event_diuc      <= 4'd0;
      event_body      <= '0;
    end else begin
      check_valid <= byte_valid && !kill;
      if (byte_valid) begin
        check_is_map    <= byte_is_map;
        check_fault     <= byte_fault;
        check_cause     <= byte_cause;
        check_finish    <= byte_finish;
        event_rect      <= event_complete && event_state.diuc <= 4'd12;
        event_zone      <= event_complete && event_state.zone;
        event_length_ok <= event_state.length_ok;
        event_diuc      <= event_state.diuc;
        event_body      <= event_state.body[31:2];
      end
    end
  end

  // ==========================================================================
  // IE checks that need no zone state
  // ==========================================================================
  logic [7:0]  rect_symbol;
  logic [5:0]  rect_subchannel;
  logic [6:0]  rect_symbols;
  logic [5:0]  rect_subchannels;
  logic [6:0]  rect_width_end;
  logic [1:0]  new_perm_field;
  logic [8:0]  map_rows_end;
  logic        rect_local_fault;
  logic        zone_local_fault;

  logic        candidate_is_map;
  logic        candidate_fault;
  logic [2:0]  candidate_cause;
  logic        candidate_finish;
  logic        candidate_rect;
  logic        candidate_zone;
  logic        candidate_local_fault;
  logic [1:0]  candidate_phase;
  logic [8:0]  candidate_end;
  logic        candidate_rows_even;
  logic        candidate_rows_three;
  logic        candidate_over16;
  logic        candidate_over30;
  logic        candidate_over48;
  logic        candidate_before_map;
  logic [5:0]  candidate_subchannel;
  logic [6:0]  candidate_symbols;
  logic [5:0]  candidate_subchannels;
  logic [2:0]  candidate_boost;
  logic [1:0]  candidate_modulation;
  zone_t       candidate_entry;

  always_comb begin
    rect_symbol = event_body[31:24];
    rect_subchannel = event_body[23:18];
    rect_symbols = event_body[14:8];
    rect_subchannels = event_body[7:2];
    rect_width_end = 7'(rect_subchannel) + 7'(rect_subchannels);
    new_perm_field = event_body[23:22];
    map_rows_end = 9'(map_last_row_start) + 9'd2;

    rect_local_fault = rect_symbols == 7'd0 || rect_subchannels == 6'd0;
    zone_local_fault = !event_length_ok
                    || new_perm_field == 2'd2
                    || event_body[9:8] != 2'b01
                    || 9'(event_body[31:24]) < map_rows_end;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid       <= 1'b0;
      candidate_is_map      <= 1'b0;
      candidate_fault       <= 1'b0;
      candidate_cause       <= 3'd0;
      candidate_finish      <= 1'b0;
      candidate_rect        <= 1'b0;
      candidate_zone        <= 1'b0;
      candidate_local_fault <= 1'b0;
      candidate_phase       <= 2'd0;
      candidate_end         <= 9'd0;
      candidate_rows_even   <= 1'b0;
      candidate_rows_three  <= 1'b0;
      candidate_over16      <= 1'b0;
      candidate_over30      <= 1'b0;
      candidate_over48      <= 1'b0;
      candidate_before_map  <= 1'b0;
      candidate_subchannel  <= 6'd0;
      candidate_symbols     <= 7'd0;
      candidate_subchannels <= 6'd0;
      candidate_boost       <= 3'd0;
      candidate_modulation  <= 2'd0;
      candidate_entry       <= '0;
    end else begin
      candidate_valid <= check_valid && !kill;
      if (check_valid) begin
        candidate_is_map      <= check_is_map;
        candidate_fault       <= check_fault;
        candidate_cause       <= check_cause;
        candidate_finish      <= check_finish;
        candidate_rect        <= event_rect;
        candidate_zone        <= event_zone;
        candidate_local_fault <= event_rect ? rect_local_fault : zone_local_fault;
        candidate_phase       <= modulo3(rect_symbol);
        candidate_end         <= 9'(rect_symbol) + 9'(rect_symbols);
        candidate_rows_even   <= !rect_symbols[0];
        candidate_rows_three  <= modulo3({1'b0, rect_symbols}) == 2'd0;
        candidate_over16      <= rect_width_end > 7'd16;
        candidate_over30      <= rect_width_end > 7'd30;
        candidate_over48      <= rect_width_end > 7'd48;
        candidate_before_map  <= rect_symbol < map_last_row_start
                              || (rect_symbol == map_last_row_start && rect_subchannel <= 6'(map_last_subchannel));
        candidate_subchannel  <= rect_subchannel;
        candidate_symbols     <= rect_symbols;
        candidate_subchannels <= rect_subchannels;
        candidate_boost       <= event_body[17:15];
        candidate_modulation  <= profile_table[event_diuc];
        candidate_entry       <= '{start:      event_body[31:24],
                                   perm:       new_perm_field == 2'd3 ? PERM_AMC : new_perm_field,
                                   permbase:   event_body[16:12],
                                   use_all_sc: event_body[21],
                                   layers:     event_body[20:19] == 2'b01 && event_body[18:17] == 2'b01};
      end
    end
  end

  // ==========================================================================
  // IE checks against the current zone
  // ==========================================================================
  logic [7:0]  zone_start;
  logic [1:0]  zone_perm;
  logic [1:0]  zone_phase;
  logic [8:0]  zone_end;
  logic [2:0]  current_zone;
  logic [7:0]  candidate_symbol;
  logic        on_grid;
  logic        whole_rows;
  logic        too_wide;
  logic        rect_fault;
  logic        zone_fault;
  logic        stage_ok;
  logic        event_fault;
  logic [2:0]  event_cause;
  logic        stage_abort;
  logic        stage_done;
  logic        commit_rect;
  logic        commit_zone;

  // Rectangles and zones carry their first symbol in the same field
  assign candidate_symbol = candidate_entry.start;
  assign current_zone = zone_count[2:0] - 3'd1;

  always_comb begin
    case (zone_perm)
      PERM_FUSC: begin
        on_grid = 1'b1;
        whole_rows = 1'b1;
        too_wide = candidate_over16;
      end
      PERM_AMC: begin
        on_grid = candidate_phase == zone_phase;
        whole_rows = candidate_rows_three;
        too_wide = candidate_over48;
      end
      default: begin
        on_grid = candidate_symbol[0] == zone_start[0];
        whole_rows = candidate_rows_even;
        too_wide = candidate_over30;
      end
    endcase

    // Later zones start after row Rm, so the row Rm check can stand for every zone
    rect_fault = candidate_local_fault
              || candidate_symbol < zone_start
              || !on_grid
              || !whole_rows
              || too_wide
              || candidate_before_map;

    zone_fault = candidate_local_fault
              || candidate_symbol <= zone_start
              || !on_grid
              || 9'(candidate_symbol) < zone_end;

    // Checks of an IE come before the faults of the byte that ends it
    stage_ok = candidate_valid && !frame_abort && !frame_started;
    event_fault = (candidate_rect && (rect_fault || burst_count[6]))
               || (candidate_zone && (zone_fault || zone_count[3]));
    if ((candidate_rect && rect_fault) || (candidate_zone && zone_fault)) begin
      event_cause = CAUSE_FORMAT;
    end else begin
      event_cause = CAUSE_OVERFLOW;
    end

    stage_abort = stage_ok && (event_fault || candidate_fault);
    stage_done = stage_ok && candidate_finish && !stage_abort;
    commit_rect = stage_ok && candidate_rect && !stage_abort;
    commit_zone = stage_ok && candidate_zone && !stage_abort;
  end

  assign kill = stage_abort || frame_abort || frame_started;

  // ==========================================================================
  // Frame state, zone table and results
  // ==========================================================================
  logic [4:0]                  first_permbase;
  zone_t [MAX_ZONES-1:1]       later_zones;
  zone_t                       zone_entry;

  // The table entry is written a cycle after the commit to keep the enables off the check path
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      zone_write <= 1'b0;
      zone_entry <= '0;
    end else begin
      zone_write <= commit_zone;
      if (candidate_zone) begin
        zone_entry <= candidate_entry;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      later_zones <= '0;
    end else if (zone_write) begin
      later_zones[current_zone] <= zone_entry;
    end
  end

  assign zones[0] = '{start: 8'd1, perm: PERM_PUSC, permbase: first_permbase, use_all_sc: 1'b0, layers: 1'b0};
  assign zones[MAX_ZONES-1:1] = later_zones;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fch_taken    <= 1'b0;
      map_taken    <= 1'b0;
      fch_good     <= 1'b0;
      frame_closed <= 1'b1;
    end else if (frame_started) begin
      fch_taken    <= 1'b0;
      map_taken    <= 1'b0;
      fch_good     <= 1'b0;
      frame_closed <= 1'b0;
    end else begin
      if (take && !message_open && new_role == ROLE_FCH) begin
        fch_taken <= 1'b1;
      end

      if (take && !message_open && new_role == ROLE_MAP) begin
        map_taken <= 1'b1;
      end

      if (stage_done && !candidate_is_map) begin
        fch_good <= 1'b1;
      end

      if (stage_abort || frame_abort) begin
        frame_closed <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fch_done          <= 1'b0;
      map_done          <= 1'b0;
      parse_abort       <= 1'b0;
      parse_abort_cause <= 3'd0;
    end else begin
      fch_done <= stage_done && !candidate_is_map;
      map_done <= stage_done && candidate_is_map;
      parse_abort <= stage_abort;
      if (stage_abort) begin
        parse_abort_cause <= event_fault ? event_cause : candidate_cause;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      first_permbase <= 5'd0;
      zone_count     <= 4'd1;
      zone_start     <= 8'd1;
      zone_perm      <= PERM_PUSC;
      zone_phase     <= 2'd1;
      zone_end       <= 9'd0;
      burst_count    <= 7'd0;
      last_symbol    <= 9'd0;
    end else if (frame_started) begin
      first_permbase <= cfg.idcell;
      zone_count     <= 4'd1;
      zone_start     <= 8'd1;
      zone_perm      <= PERM_PUSC;
      zone_phase     <= 2'd1;
      zone_end       <= 9'd0;
      burst_count    <= 7'd0;
      last_symbol    <= 9'd0;
    end else begin
      if (commit_zone) begin
        zone_count <= zone_count + 4'd1;
        zone_start <= candidate_symbol;
        zone_perm  <= candidate_entry.perm;
        zone_phase <= candidate_phase;
      end

      if (commit_rect) begin
        burst_count <= burst_count + 7'd1;
      end

      // The symbol bounds skip the fault checks, because a fault ends the map anyway
      if (stage_ok && candidate_zone) begin
        zone_end <= 9'd0;
      end

      if (stage_ok && candidate_rect && candidate_end > zone_end) begin
        zone_end <= candidate_end;
      end

      if (stage_ok && candidate_rect && candidate_end > last_symbol) begin
        last_symbol <= candidate_end;
      end
    end
  end

  // ==========================================================================
  // Burst table
  // ==========================================================================
  logic [5:0]  table_address;
  logic [7:0]  table_symbol;
  logic [6:0]  table_symbols;
  logic [5:0]  table_subchannel;
  logic [5:0]  table_subchannels;
  logic [2:0]  table_zone;
  logic [1:0]  table_modulation;
  logic [2:0]  table_boost;
  burst_word_t table_word;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      table_write       <= 1'b0;
      table_address     <= 6'd0;
      table_symbol      <= 8'd0;
      table_symbols     <= 7'd0;
      table_subchannel  <= 6'd0;
      table_subchannels <= 6'd0;
      table_zone        <= 3'd0;
      table_modulation  <= 2'd0;
      table_boost       <= 3'd0;
    end else begin
      table_write <= commit_rect;
      if (candidate_rect) begin
        table_address     <= burst_count[5:0];
        table_symbol      <= candidate_symbol;
        table_symbols     <= candidate_symbols;
        table_subchannel  <= candidate_subchannel;
        table_subchannels <= candidate_subchannels;
        table_zone        <= current_zone;
        table_modulation  <= candidate_modulation;
        table_boost       <= candidate_boost;
      end
    end
  end

  always_comb begin
    table_word             = '0;
    table_word.boost       = table_boost;
    table_word.modulation  = table_modulation;
    table_word.zone        = table_zone;
    table_word.subchannels = table_subchannels;
    table_word.subchannel  = table_subchannel;
    table_word.symbols     = table_symbols;
    table_word.symbol      = table_symbol;
  end

  // The parser wins the port, although the sequencer reads only after map_done
  sram_64x64 u_burst_table (
    .clk        (clk),
    .enable     (table_write || bt_read),
    .write      (table_write),
    .address    (table_write ? table_address : bt_address),
    .write_data (table_word),
    .read_data  (bt_read_data)
  );

  a_table_port_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(table_write && bt_read))
    else $error("burst table read while the parser writes it");

endmodule
