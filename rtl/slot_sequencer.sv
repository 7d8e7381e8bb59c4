// ============================================================================
// slot_sequencer.sv : frame control, slot-row walk and gather steps
// ============================================================================
module slot_sequencer
  import pbex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  config_t                 cfg,
  input  logic                    axi_up,

  // Column writer
  input  logic                    frame_started,
  input  logic                    frame_cut,
  input  logic [7:0]              symbols_complete,
  output logic                    frame_idle,
  output logic                    frame_enabled,
  output logic                    frame_waiting_symbol,
  output logic                    frame_end,
  output logic [3:0]              column_free,

  // Map parser and burst table
  output logic                    expect_fch,
  output logic                    expect_map,
  output logic                    frame_abort,
  output logic [7:0]              map_last_row_start,
  output logic [4:0]              map_last_subchannel,
  input  logic                    fch_done,
  input  logic [7:0]              fch_map_length,
  input  logic                    map_done,
  input  logic [6:0]              burst_count,
  input  logic [3:0]              zone_count,
  input  zone_t [MAX_ZONES-1:0]   zones,
  input  logic [8:0]              last_symbol,
  input  logic                    parse_abort,
  input  logic [2:0]              parse_abort_cause,
  output logic                    bt_read,
  output logic [5:0]              bt_address,
  input  logic [63:0]             bt_read_data,

  // Gather pipeline
  input  logic                    advance,
  output lane_step_t [LANES-1:0]  step,
  output zone_step_t              zone_step,
  output side_t                   step_side,

  output status_t                 status
);

  // ==========================================================================
  // Local types
  // ==========================================================================
  localparam int SUBCHANNELS = 48;

  localparam logic [SUBCHANNELS-1:0] PUSC_SUBCHANNELS = SUBCHANNELS'(32'h3FFF_FFFF);

  localparam logic [1:0] PASS_FCH  = 2'd0;
  localparam logic [1:0] PASS_MAP  = 2'd1;
  localparam logic [1:0] PASS_DATA = 2'd2;

  // One slot row as handed from the planner to the walker
  typedef struct packed {
    logic [1:0] pass;
    logic [8:0] start;
    logic [8:0] need;
    logic [1:0] perm;
    logic [4:0] permbase;
    logic       use_all_sc;
    logic       layers;
    logic       fusc_phase;
    logic       bank;
    logic       frees_columns;
    logic       closes_frame;
    logic       holds_last;
    logic [5:0] last_subchannel;
  } row_t;

  typedef struct packed {
    logic [5:0] burst;
    logic [1:0] modulation;
    logic [2:0] boost;
    logic       last;
  } owner_t;

  // Travels with a step until its read has reached the column SRAM
  typedef struct packed {
    side_t      side;
    logic [3:0] free;
    logic       closes_frame;
  } trail_t;

  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_FCH,
    PLAN_WAIT_FCH,
    PLAN_MAP,
    PLAN_WAIT_MAP,
    PLAN_DATA,
    PLAN_BUILD
  } plan_t;

  function automatic logic [1:0] row_height(input logic [1:0] perm);
    case (perm)
      PERM_FUSC: row_height = 2'd1;
      PERM_AMC:  row_height = 2'd3;
      default:   row_height = 2'd2;
    endcase
  endfunction

  function automatic logic [3:0] row_columns(input row_t row);
    logic [1:0] first;
    logic [3:0] span;
    logic [7:0] rotated;
    first = row.start[1:0] - 2'd1;
    case (row.perm)
      PERM_FUSC: span = 4'b0001;
      PERM_AMC:  span = 4'b0111;
      default:   span = 4'b0011;
    endcase
    rotated = {span, span} << first;
    row_columns = rotated[7:4];
  endfunction

  // ==========================================================================
  // Frame control
  // ==========================================================================
  logic       frame_active;
  logic       aborting;
  logic       end_injected;
  logic       running;
  logic       frame_begins;
  logic [4:0] frame_idcell;
  logic [1:0] frame_segment;
  logic       fch_seen;
  logic       map_seen;

  assign running = frame_active && !aborting && !end_injected;
  assign frame_begins = frame_started && !frame_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_enabled <= 1'b0;
      frame_active <= 1'b0;
      frame_idcell <= '0;
      frame_segment <= '0;
      fch_seen <= 1'b0;
      map_seen <= 1'b0;
    end else begin
      frame_enabled <= cfg.enable && axi_up;

      if (frame_begins) begin
        frame_active <= 1'b1;
        frame_idcell <= cfg.idcell;
        frame_segment <= cfg.segment;
      end else if (frame_end) begin
        frame_active <= 1'b0;
      end

      if (frame_begins) begin
        fch_seen <= 1'b0;
      end else if (running && fch_done) begin
        fch_seen <= 1'b1;
      end

      if (frame_begins) begin
        map_seen <= 1'b0;
      end else if (running && map_done) begin
        map_seen <= 1'b1;
      end
    end
  end

  assign frame_idle = !frame_active;
  assign expect_fch = running && !fch_seen;
  assign expect_map = running && fch_seen && !map_seen;

  // ==========================================================================
  // FCH and DL-MAP geometry
  // ==========================================================================
  logic [4:0]             fch_first;
  logic [SUBCHANNELS-1:0] fch_mask;
  logic [7:0]             map_slot_last;
  logic [7:0]             map_beyond_first;
  logic [3:0]             map_row_next;
  logic [4:0]             map_subchannel_next;
  logic [3:0]             map_last_row;
  logic [8:0]             map_last_need;

  always_comb begin
    case (frame_segment)
      2'd0:    fch_first = 5'd0;
      2'd1:    fch_first = 5'd10;
      default: fch_first = 5'd20;
    endcase
    fch_mask = SUBCHANNELS'(4'hF) << fch_first;
  end

  // Row 0 holds 26 map slots around the FCH, every later row 30
  always_comb begin
    map_slot_last = fch_map_length - 8'd1;
    map_beyond_first = fch_map_length - 8'd27;
    map_row_next = 4'd1;
    map_subchannel_next = map_beyond_first[4:0];

    if (fch_map_length <= 8'd26) begin
      map_row_next = 4'd0;
      if (map_slot_last < {3'd0, fch_first}) begin
        map_subchannel_next = map_slot_last[4:0];
      end else begin
        map_subchannel_next = map_slot_last[4:0] + 5'd4;
      end
    end else begin
      for (int row = 1; row < 8; row++) begin
        if (map_beyond_first >= 8'(30 * row)) begin
          map_row_next = 4'(row + 1);
          map_subchannel_next = 5'(map_beyond_first - 8'(30 * row));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_last_row <= '0;
      map_last_subchannel <= '0;
    end else if (running && fch_done) begin
      map_last_row <= map_row_next;
      map_last_subchannel <= map_subchannel_next;
    end
  end

  assign map_last_row_start = {3'd0, map_last_row, 1'b1};
  assign map_last_need = {4'd0, map_last_row, 1'b1} + 9'd1;

  // ==========================================================================
  // Deadlines and aborts
  // ==========================================================================
  logic [14:0]                  deadline_timer;
  logic                         fch_clock;
  logic                         map_clock;
  logic                         deadline_reached;
  logic                         timeout;
  logic                         parse_hit;
  logic                         timeout_hit;
  logic                         axi_hit;
  logic                         cut_hit;
  logic                         abort_now;
  logic [2:0]                   abort_cause;
  logic                         abort_counted;
  logic [2:0]                   abort_counted_cause;
  logic [15:0]                  frames;
  logic [ABORT_CAUSES-1:0][7:0] abort_counts;

  assign fch_clock = running && !fch_seen && symbols_complete >= 8'd2;
  assign map_clock = running && fch_seen && !map_seen && {1'b0, symbols_complete} >= map_last_need;
  assign timeout = deadline_reached && ((!fch_seen && !fch_done) || (fch_seen && !map_seen && !map_done));

  assign parse_hit = running && parse_abort;
  assign timeout_hit = running && timeout;
  assign axi_hit = running && !axi_up;
  assign cut_hit = running && frame_cut;
  assign abort_now = parse_hit || timeout_hit || axi_hit || cut_hit;

  always_comb begin
    if (parse_hit) begin
      abort_cause = parse_abort_cause;
    end else if (timeout_hit) begin
      abort_cause = CAUSE_TIMEOUT;
    end else if (axi_hit) begin
      abort_cause = CAUSE_AXI_RESET;
    end else begin
      abort_cause = CAUSE_CUT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline_timer <= '0;
      deadline_reached <= 1'b0;
      aborting <= 1'b0;
      frame_abort <= 1'b0;
      abort_counted <= 1'b0;
      abort_counted_cause <= '0;
      frames <= '0;
      abort_counts <= '0;
    end else begin
      // The compare is registered, so the flag rises on the last counted cycle
      if (frame_begins || fch_done) begin
        deadline_timer <= '0;
        deadline_reached <= 1'b0;
      end else if (fch_clock || map_clock) begin
        deadline_timer <= deadline_timer + 15'd1;
        deadline_reached <= deadline_timer == 15'(MAP_DEADLINE - 2);
      end else begin
        deadline_reached <= 1'b0;
      end

      if (frame_begins) begin
        aborting <= 1'b0;
      end else if (abort_now) begin
        aborting <= 1'b1;
      end

      frame_abort <= abort_now && !parse_hit;

      // Counted a cycle late to keep the count off the abort decision
      abort_counted <= abort_now;
      abort_counted_cause <= abort_cause;
      if (abort_counted) begin
        abort_counts[abort_counted_cause] <= abort_counts[abort_counted_cause] + 8'd1;
      end

      if (frame_end && !aborting) begin
        frames <= frames + 16'd1;
      end
    end
  end

  assign status.frame_active = frame_active;
  assign status.frames = frames;
  assign status.aborts = abort_counts;

  // ==========================================================================
  // Row planner
  // ==========================================================================
  plan_t                  plan_state;
  logic [3:0]             plan_map_row;
  logic [2:0]             plan_zone;
  logic [8:0]             plan_start;
  logic                   plan_bank;
  logic [1:0]             plan_age;
  logic                   plan_settled;
  zone_t                  zone_lookup;
  zone_t                  plan_zone_entry;
  logic [7:0]             following_start;
  logic                   following_exists;
  logic [8:0]             plan_following_start;
  logic                   zone_switch;
  row_t                   fch_row;
  row_t                   map_row;
  row_t                   data_row;
  logic [SUBCHANNELS-1:0] map_mask;
  row_t                   next_row;
  logic [SUBCHANNELS-1:0] next_mask;
  logic                   next_loaded;
  logic                   next_settling;
  logic                   next_valid;
  logic                   take_row;
  logic                   take_empty;
  logic                   claim_hit;
  logic                   claim_done;
  logic [SUBCHANNELS-1:0] claim_range;

  // Plan row's zone, with the first zone taken from the frame
  always_comb begin
    zone_lookup = zones[plan_zone];
    if (plan_zone == 3'd0) begin
      zone_lookup.start = 8'd1;
      zone_lookup.perm = PERM_PUSC;
      zone_lookup.permbase = frame_idcell;
      zone_lookup.use_all_sc = 1'b0;
      zone_lookup.layers = 1'b0;
    end
  end

  // Zone lookup and row arithmetic are registered, so the planner waits two cycles after each move
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_zone_entry <= '0;
      following_start <= '0;
      following_exists <= 1'b0;
      plan_following_start <= '0;
    end else begin
      plan_zone_entry <= zone_lookup;
      following_start <= zones[plan_zone + 3'd1].start;
      following_exists <= {1'b0, plan_zone} + 4'd1 < zone_count;
      plan_following_start <= plan_start + {7'd0, row_height(plan_zone_entry.perm)};
    end
  end

  assign plan_settled = plan_age == 2'd2;
  assign zone_switch = following_exists && plan_following_start >= {1'b0, following_start};

  // FCH row
  always_comb begin
    fch_row = '0;
    fch_row.pass = PASS_FCH;
    fch_row.start = 9'd1;
    fch_row.need = 9'd2;
    fch_row.perm = PERM_PUSC;
    fch_row.permbase = frame_idcell;
    fch_row.holds_last = 1'b1;
    fch_row.last_subchannel = 6'(fch_first) + 6'd3;
  end

  // DL-MAP row
  always_comb begin
    map_row = '0;
    map_row.pass = PASS_MAP;
    map_row.start = {4'd0, plan_map_row, 1'b1};
    map_row.need = {4'd0, plan_map_row, 1'b1} + 9'd1;
    map_row.perm = PERM_PUSC;
    map_row.permbase = frame_idcell;
    map_row.frees_columns = plan_map_row != map_last_row;
    map_row.holds_last = plan_map_row == map_last_row;
    map_row.last_subchannel = {1'b0, map_last_subchannel};

    map_mask = PUSC_SUBCHANNELS;
    if (plan_map_row == 4'd0) begin
      map_mask = map_mask & ~fch_mask;
    end
    if (plan_map_row == map_last_row) begin
      for (int subchannel = 0; subchannel < 32; subchannel++) begin
        if (5'(subchannel) > map_last_subchannel) begin
          map_mask[subchannel] = 1'b0;
        end
      end
    end
  end

  // Data row
  always_comb begin
    data_row = '0;
    data_row.pass = PASS_DATA;
    data_row.start = plan_start;
    data_row.need = plan_following_start - 9'd1;
    data_row.perm = plan_zone_entry.perm;
    data_row.permbase = plan_zone_entry.permbase;
    data_row.use_all_sc = plan_zone_entry.use_all_sc;
    data_row.layers = plan_zone_entry.layers;
    data_row.fusc_phase = plan_start[0] ^ plan_zone_entry.start[0];
    data_row.bank = plan_bank;
    data_row.frees_columns = 1'b1;
    data_row.closes_frame = burst_count == 7'd0 || plan_following_start >= last_symbol;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_state <= PLAN_IDLE;
      plan_map_row <= '0;
      plan_zone <= '0;
      plan_start <= '0;
      plan_bank <= 1'b0;
      plan_age <= '0;
      next_row <= '0;
      next_mask <= '0;
      next_loaded <= 1'b0;
      next_settling <= 1'b0;
      next_valid <= 1'b0;
    end else if (frame_begins) begin
      plan_state <= PLAN_FCH;
      plan_map_row <= '0;
      plan_zone <= '0;
      plan_bank <= 1'b0;
      plan_age <= '0;
      next_loaded <= 1'b0;
      next_settling <= 1'b0;
      next_valid <= 1'b0;
    end else if (!running) begin
      plan_state <= PLAN_IDLE;
    end else begin
      if (!plan_settled) begin
        plan_age <= plan_age + 2'd1;
      end

      case (plan_state)
        PLAN_FCH: begin
          if (!next_loaded) begin
            next_row <= fch_row;
            next_mask <= fch_mask;
            next_loaded <= 1'b1;
            plan_state <= PLAN_WAIT_FCH;
          end
        end

        PLAN_WAIT_FCH: begin
          if (fch_seen) begin
            plan_state <= PLAN_MAP;
          end
        end

        PLAN_MAP: begin
          if (!next_loaded) begin
            next_row <= map_row;
            next_mask <= map_mask;
            next_loaded <= 1'b1;
            if (plan_map_row == map_last_row) begin
              plan_state <= PLAN_WAIT_MAP;
            end else begin
              plan_map_row <= plan_map_row + 4'd1;
            end
          end
        end

        PLAN_WAIT_MAP: begin
          if (map_seen) begin
            plan_start <= {4'd0, map_last_row, 1'b1};
            plan_age <= '0;
            plan_state <= PLAN_DATA;
          end
        end

        PLAN_DATA: begin
          if (!next_loaded && plan_settled) begin
            next_row <= data_row;
            next_mask <= '0;
            if (burst_count == 7'd0) begin
              next_loaded <= 1'b1;
              plan_state <= PLAN_IDLE;
            end else begin
              plan_state <= PLAN_BUILD;
            end
          end
        end

        PLAN_BUILD: begin
          if (claim_hit) begin
            next_mask <= next_mask | claim_range;
          end

          if (claim_done) begin
            next_loaded <= 1'b1;
            plan_bank <= !plan_bank;
            if (next_row.closes_frame) begin
              plan_state <= PLAN_IDLE;
            end else if (zone_switch) begin
              plan_zone <= plan_zone + 3'd1;
              plan_start <= {1'b0, following_start};
              plan_age <= '0;
              plan_state <= PLAN_DATA;
            end else begin
              plan_start <= plan_following_start;
              plan_age <= '0;
              plan_state <= PLAN_DATA;
            end
          end
        end

        default: begin
        end
      endcase

      // The walker sees a row two cycles after it is loaded, once its first slot is looked up
      if (take_row || take_empty) begin
        next_loaded <= 1'b0;
        next_settling <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        next_settling <= next_loaded;
        next_valid <= next_settling;
      end
    end
  end

  // ==========================================================================
  // Owner table build
  // ==========================================================================
  logic                          reading;
  logic [6:0]                    read_pointer;
  logic                          read_last;
  logic                          fetch_active;
  logic [5:0]                    fetch_address;
  logic                          fetch_last;
  logic                          word_active;
  logic [5:0]                    word_address;
  logic                          word_last;
  logic [63:0]                   word_data;
  burst_word_t                   word;
  logic [8:0]                    word_end;
  logic                          word_hit;
  logic [5:0]                    claim_first;
  logic [6:0]                    claim_final;
  owner_t                        claim_owner;
  owner_t                        claim_entries [SUBCHANNELS];
  logic [1:0]                    table_write;
  logic [1:0]                    table_clock;
  owner_t [1:0][SUBCHANNELS-1:0] owners;

  // Burst table reads, one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_pointer <= '0;
      read_last <= 1'b0;
      bt_read <= 1'b0;
      bt_address <= '0;
    end else begin
      if (running && plan_state == PLAN_DATA && !next_loaded && plan_settled && burst_count != 7'd0) begin
        reading <= 1'b1;
        read_pointer <= '0;
      end else if (!running || read_pointer + 7'd1 >= burst_count) begin
        reading <= 1'b0;
      end else if (reading) begin
        read_pointer <= read_pointer + 7'd1;
      end

      bt_read <= reading && running;
      if (reading) begin
        bt_address <= read_pointer[5:0];
        read_last <= read_pointer + 7'd1 >= burst_count;
      end
    end
  end

  // The table output is a raw macro pin with a slow access, so it is captured first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_address <= '0;
      fetch_last <= 1'b0;
      word_active <= 1'b0;
      word_address <= '0;
      word_last <= 1'b0;
      word_data <= '0;
    end else begin
      fetch_active <= bt_read;
      fetch_address <= bt_address;
      fetch_last <= bt_read && read_last;
      word_active <= fetch_active;
      word_address <= fetch_address;
      word_last <= fetch_last;
      word_data <= bt_read_data;
    end
  end

  // Rectangle against the planned row
  assign word = burst_word_t'(word_data);
  assign word_end = {1'b0, word.symbol} + {2'd0, word.symbols};
  assign word_hit = word_active && word.zone == plan_zone && {1'b0, word.symbol} <= plan_start && plan_start < word_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_hit <= 1'b0;
      claim_done <= 1'b0;
      claim_first <= '0;
      claim_final <= '0;
      claim_owner <= '0;
    end else begin
      claim_hit <= word_hit && running;
      claim_done <= word_active && word_last && running;
      claim_first <= word.subchannel;
      claim_final <= {1'b0, word.subchannel} + {1'b0, word.subchannels} - 7'd1;
      claim_owner.burst <= word_address;
      claim_owner.modulation <= word.modulation;
      claim_owner.boost <= word.boost;
      claim_owner.last <= plan_following_start >= word_end;
    end
  end

  always_comb begin
    for (int subchannel = 0; subchannel < SUBCHANNELS; subchannel++) begin
      claim_range[subchannel] = claim_hit && 7'(subchannel) >= {1'b0, claim_first} && 7'(subchannel) <= claim_final;
      claim_entries[subchannel] = claim_owner;
      claim_entries[subchannel].last = claim_owner.last && 7'(subchannel) == claim_final;
    end
  end

  // Two owner tables, one gathered while the other is built
  for (genvar bank = 0; bank < 2; bank++) begin : g_table
    assign table_write[bank] = claim_hit && plan_bank == 1'(bank);

    clock_gate u_table_gate (
      .clk     (clk),
      .enable  (table_write[bank]),
      .scan_en (scan_en),
      .gclk    (table_clock[bank])
    );

    owner_t [SUBCHANNELS-1:0] entries;

    always_ff @(posedge table_clock[bank] or negedge rst_n) begin
      if (!rst_n) begin
        entries <= '0;
      end else begin
        for (int subchannel = 0; subchannel < SUBCHANNELS; subchannel++) begin
          if (claim_range[subchannel]) begin
            entries[subchannel] <= claim_entries[subchannel];
          end
        end
      end
    end

    assign owners[bank] = entries;
  end

  // ==========================================================================
  // Slot walker
  // ==========================================================================
  row_t                   current_row;
  logic [SUBCHANNELS-1:0] remaining;
  logic                   remaining_any;
  logic                   slot_active;
  logic [5:0]             step_count;
  logic [5:0]             slot_subchannel;
  logic [6:0]             slot_tag;
  logic [1:0]             slot_modulation;
  logic [2:0]             slot_boost;
  logic                   slot_burst_last;
  logic                   slot_final;
  logic                   engine_free;
  logic                   stop;
  logic                   next_complete;
  logic                   next_empty;
  logic                   next_ready;
  logic                   take_slot;
  logic                   row_final;
  logic [SUBCHANNELS-1:0] candidate_mask;
  logic                   candidate_bank;
  logic [SUBCHANNELS-1:0] candidate_below;
  logic [SUBCHANNELS-1:0] candidate_lowest;
  logic                   take_any;
  logic [SUBCHANNELS-1:0] lowest;
  logic                   lowest_bank;
  logic                   lowest_valid;
  logic [5:0]             lowest_subchannel;
  owner_t                 lowest_owner;
  logic                   pre_valid;
  logic [5:0]             pre_subchannel;
  owner_t                 pre_owner;
  row_t                   source_row;
  logic [SUBCHANNELS-1:0] pre_pick;

  assign remaining_any = |remaining;
  assign slot_final = slot_active && step_count == (current_row.perm == PERM_FUSC ? 6'd47 : 6'd23);
  assign engine_free = !slot_active || slot_final;
  assign stop = !running || abort_now;
  assign next_complete = next_row.need <= {1'b0, symbols_complete};
  assign next_empty = !(|next_mask);

  assign next_ready = advance && engine_free && !stop && !remaining_any && next_valid && next_complete;
  assign take_slot = advance && engine_free && !stop && remaining_any && pre_valid;
  assign take_row = next_ready && !next_empty && pre_valid;
  assign take_empty = next_ready && next_empty;
  assign row_final = advance && slot_final && !remaining_any;

  assign frame_waiting_symbol = running && !slot_active && !remaining_any && next_valid && !next_complete;

  // Next slot, looked up two cycles ahead so the slot step takes no cycle
  always_comb begin
    candidate_mask = '0;
    candidate_bank = current_row.bank;
    if (remaining_any) begin
      candidate_mask = remaining;
    end else if (next_loaded) begin
      candidate_mask = next_mask;
      candidate_bank = next_row.bank;
    end

    candidate_below = candidate_mask;
    for (int distance = 1; distance < SUBCHANNELS; distance = distance * 2) begin
      candidate_below = candidate_below | (candidate_below << distance);
    end
    candidate_lowest = candidate_mask & ~(candidate_below << 1);
  end

  always_comb begin
    lowest_subchannel = '0;
    lowest_owner = '0;
    for (int subchannel = 0; subchannel < SUBCHANNELS; subchannel++) begin
      if (lowest[subchannel]) begin
        lowest_subchannel = lowest_subchannel | 6'(subchannel);
        lowest_owner = lowest_owner | owners[lowest_bank][subchannel];
      end
    end
  end

  // Both stages restart after every take, so a stale lookup is never used
  assign take_any = take_slot || take_row || take_empty || frame_begins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest <= '0;
      lowest_bank <= 1'b0;
      lowest_valid <= 1'b0;
      pre_valid <= 1'b0;
      pre_subchannel <= '0;
      pre_owner <= '0;
    end else begin
      lowest <= candidate_lowest;
      lowest_bank <= candidate_bank;
      lowest_valid <= |candidate_mask && !take_any;
      pre_valid <= lowest_valid && !take_any;
      pre_subchannel <= lowest_subchannel;
      pre_owner <= lowest_owner;
    end
  end

  assign source_row = take_row ? next_row : current_row;
  assign pre_pick = SUBCHANNELS'(1) << pre_subchannel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_row <= '0;
      remaining <= '0;
      slot_active <= 1'b0;
      step_count <= '0;
      slot_subchannel <= '0;
      slot_tag <= '0;
      slot_modulation <= '0;
      slot_boost <= '0;
      slot_burst_last <= 1'b0;
    end else if (frame_begins) begin
      remaining <= '0;
      slot_active <= 1'b0;
    end else if (advance) begin
      slot_active <= take_slot || take_row || (slot_active && !slot_final);

      if (take_row) begin
        current_row <= next_row;
        remaining <= next_mask & ~pre_pick;
      end else if (take_slot) begin
        remaining <= remaining & ~pre_pick;
      end

      if (take_slot || take_row) begin
        step_count <= '0;
        slot_subchannel <= pre_subchannel;
        if (source_row.pass == PASS_DATA) begin
          slot_tag <= {1'b0, pre_owner.burst};
          slot_modulation <= pre_owner.modulation;
          slot_boost <= pre_owner.boost;
          slot_burst_last <= pre_owner.last;
        end else begin
          slot_tag <= source_row.pass == PASS_FCH ? TAG_FCH : TAG_MAP;
          slot_modulation <= MOD_QPSK;
          slot_boost <= 3'd0;
          slot_burst_last <= source_row.holds_last && pre_subchannel == source_row.last_subchannel;
        end
      end else if (slot_active) begin
        step_count <= step_count + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Gather steps
  // ==========================================================================
  logic [1:0] first_column;
  lane_step_t lane_zero;
  lane_step_t lane_one;

  always_comb begin
    first_column = current_row.start[1:0] - 2'd1;
    lane_zero = '0;
    lane_one = '0;
    lane_zero.valid = slot_active;
    lane_one.valid = slot_active;

    case (current_row.perm)
      PERM_FUSC: begin
        lane_zero.phase = {1'b0, current_row.fusc_phase};
        lane_zero.index = step_count;
        lane_one.valid = 1'b0;
      end

      // Lanes share the third AMC symbol in turn
      PERM_AMC: begin
        if (step_count < 6'd16) begin
          lane_zero.phase = 2'd0;
          lane_zero.index = step_count;
        end else begin
          lane_zero.phase = 2'd2;
          lane_zero.index = step_count - 6'd8;
        end
        if (step_count < 6'd8) begin
          lane_one.phase = 2'd2;
          lane_one.index = step_count;
        end else begin
          lane_one.phase = 2'd1;
          lane_one.index = step_count - 6'd8;
        end
      end

      default: begin
        lane_zero.phase = 2'd0;
        lane_zero.index = step_count;
        lane_one.phase = 2'd1;
        lane_one.index = step_count;
      end
    endcase

    lane_zero.column = first_column;
    if (current_row.perm != PERM_FUSC) begin
      lane_zero.column = first_column + lane_zero.phase;
    end
    lane_one.column = first_column + lane_one.phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      zone_step <= '0;
    end else if (advance) begin
      if (slot_active) begin
        step[0] <= lane_zero;
        step[1] <= lane_one;
        zone_step.perm <= current_row.perm;
        zone_step.permbase <= current_row.permbase;
        zone_step.use_all_sc <= current_row.use_all_sc;
        zone_step.subchannel <= slot_subchannel;
      end else begin
        step[0].valid <= 1'b0;
        step[1].valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sideband, column release and frame end
  // ==========================================================================
  trail_t                 trail_in;
  trail_t [PERM_STAGES:0] trail;

  always_comb begin
    trail_in.side.modulation = slot_modulation;
    trail_in.side.boost = slot_boost;
    trail_in.side.layers = current_row.layers;
    trail_in.side.tag = slot_tag;
    trail_in.side.slot_last = slot_final;
    trail_in.side.burst_last = slot_final && slot_burst_last;

    trail_in.free = '0;
    if (row_final && current_row.frees_columns) begin
      trail_in.free = trail_in.free | row_columns(current_row);
    end
    if (take_empty && next_row.frees_columns) begin
      trail_in.free = trail_in.free | row_columns(next_row);
    end

    trail_in.closes_frame = aborting && engine_free && !end_injected;
    if (row_final && current_row.closes_frame) begin
      trail_in.closes_frame = 1'b1;
    end
    if (take_empty && next_row.closes_frame) begin
      trail_in.closes_frame = 1'b1;
    end
  end

  // A column is released only once its last read has been taken by the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trail <= '0;
      column_free <= '0;
      frame_end <= 1'b0;
      end_injected <= 1'b0;
    end else begin
      if (advance) begin
        trail[0] <= trail_in;
        for (int stage = 1; stage <= PERM_STAGES; stage++) begin
          trail[stage] <= trail[stage - 1];
        end
      end

      column_free <= advance ? trail[PERM_STAGES].free : 4'd0;
      frame_end <= advance && trail[PERM_STAGES].closes_frame;

      if (frame_begins) begin
        end_injected <= 1'b0;
      end else if (advance && frame_active && trail_in.closes_frame) begin
        end_injected <= 1'b1;
      end
    end
  end

  assign step_side = trail[PERM_STAGES].side;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Next slot of the row and first slot of a ready row follow without a gap
  a_slot_no_gap: assert property (@(posedge clk) disable iff (!rst_n)
    !(advance && slot_final && !stop && remaining_any) || take_slot);

  a_row_no_gap: assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_final && next_ready && !next_empty) || take_row);

  a_lanes_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(step[0].valid && step[1].valid) || step[0].column != step[1].column);

endmodule
