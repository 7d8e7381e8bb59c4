// ============================================================================
// dense_maps.svh : random dense maps against row-step and check timing
// ============================================================================
// Each frame fills up to 64 rectangles into the rows of one to three zones,
// in a random DL-MAP order within each zone. Half the frames alternate rows of
// one rectangle with rows of many one-slot rectangles. Beside the model's
// check of every beat, the case fails on a cycle that the walker spends idle
// in the data pass while the next row's columns are full, and on a map check
// whose length differs from the model's. It reads the sequencer's signals, so
// it runs on RTL only.

typedef struct {
  int diuc;
  int symbol;
  int subchannel;
  int symbols;
  int subchannels;
  int boost;
} dense_rect_s;

function automatic void dense_zone(frame_c f, int zone_start, int perm, int rows, int first_row,
                                   int first_subchannel, bit alternate, ref int budget);
  bit          used [16][48];
  bit          row_taken [16];
  dense_rect_s placed [$];
  dense_rect_s rect;
  int          height;
  int          count;
  int          row;
  int          row_count;
  int          subchannel;
  int          width;
  bit          free;

  height = row_height(perm);
  count = subchannel_count(perm);
  for (int attempt = 0; attempt < 400 && budget > 0; attempt++) begin
    row = $urandom_range(rows - 1, first_row);
    if (alternate && row % 2 == 0 && row_taken[row])
      continue;
    row_count = ($urandom_range(1) || alternate) ? 1 : $urandom_range(rows - row, 1);
    subchannel = $urandom_range(count - 1, (row == first_row) ? first_subchannel : 0);
    if (subchannel >= count)
      continue;
    width = ($urandom_range(3) || alternate) ? 1 : $urandom_range(count - subchannel, 1);

    free = 1'b1;
    for (int y = row; y < row + row_count; y++)
      for (int x = subchannel; x < subchannel + width; x++)
        if (used[y][x])
          free = 1'b0;
    if (!free)
      continue;
    for (int y = row; y < row + row_count; y++)
      for (int x = subchannel; x < subchannel + width; x++)
        used[y][x] = 1'b1;
    row_taken[row] = 1'b1;

    rect.diuc = $urandom_range(12);
    rect.symbol = zone_start + height * row;
    rect.subchannel = subchannel;
    rect.symbols = height * row_count;
    rect.subchannels = width;
    rect.boost = $urandom_range(7);
    placed.push_back(rect);
    budget--;
  end

  placed.shuffle();
  foreach (placed[i])
    f.burst(placed[i].diuc, placed[i].symbol, placed[i].subchannel, placed[i].symbols,
            placed[i].subchannels, placed[i].boost);
endfunction

function automatic frame_c dense_frame();
  frame_c f;
  int     row;
  int     subchannel;
  int     fch_first;
  int     start;
  int     rows;
  int     perm;
  int     perm_code;
  int     first_subchannel;
  int     budget;
  bit     alternate;

  f = new_frame();
  fch_first = fch_subchannel(f.segment);
  f.map_slots = $urandom_range(8, 1);
  f.fch_delay = $urandom_range(300, 4);
  f.map_delay = $urandom_range(1) ? $urandom_range(300, 4) : $urandom_range(9000, 3000);
  map_slot(f.map_slots - 1, fch_first, row, subchannel);
  first_subchannel = subchannel + 1;
  if (row == 0 && first_subchannel <= fch_first + 3)
    first_subchannel = fch_first + 4;

  budget = $urandom_range(3) ? $urandom_range(64, 20) : $urandom_range(4, 1);
  alternate = $urandom_range(1);
  rows = row + $urandom_range(4, 1);
  dense_zone(f, 1, PUSC, rows, row, first_subchannel, alternate, budget);
  start = 1 + 2 * rows;

  repeat ($urandom_range(2)) begin
    perm_code = $urandom_range(3);
    if (perm_code == 2)
      perm_code = 0;
    perm = (perm_code == 3) ? AMC : perm_code;
    rows = $urandom_range((perm == FUSC) ? 6 : 3, 1);
    f.zone(start, perm_code, 0, 0, 0, $urandom_range(31));
    dense_zone(f, start, perm, rows, 0, 0, alternate, budget);
    start += rows * row_height(perm);
  end
  return f;
endfunction

// Idle cycles of the walker in the data pass, the row after them judged as
// it is handed over, and the map check's length
task automatic watch_dense_frame(frame_c f);
  int     lost;
  int     pending;
  longint check_begin;
  longint data_begin;
  bit     in_data;

  lost = 0;
  pending = 0;
  check_begin = -1;
  data_begin = -1;
  in_data = 1'b0;
  fork
    forever begin
      @(posedge clk);
      if (pbex_tb.dut.u_slot_sequencer.check_start && check_begin < 0)
        check_begin = cycle;
      if (pbex_tb.dut.u_slot_sequencer.data_start && data_begin < 0)
        data_begin = cycle;
      if (pending > 0 && pbex_tb.dut.u_slot_sequencer.next_loaded) begin
        if (pbex_tb.dut.u_slot_sequencer.next_complete)
          lost += pending;
        pending = 0;
      end
      if (pbex_tb.dut.u_slot_sequencer.take_row && pbex_tb.dut.u_slot_sequencer.next_row.pass == 2)
        in_data = 1'b1;
      if (in_data && pbex_tb.dut.u_slot_sequencer.running && pbex_tb.dut.u_slot_sequencer.advance &&
          !pbex_tb.dut.u_slot_sequencer.slot_active && !pbex_tb.dut.u_slot_sequencer.remaining_any &&
          !pbex_tb.dut.u_slot_sequencer.take_row && !pbex_tb.dut.u_slot_sequencer.take_empty &&
          !pbex_tb.dut.u_slot_sequencer.current_row.closes_frame) begin
        if (!pbex_tb.dut.u_slot_sequencer.next_loaded)
          pending++;
        else if (pbex_tb.dut.u_slot_sequencer.next_complete)
          lost++;
      end
    end
  join_none
  wait_idle();
  disable fork;

  checks++;
  if (lost != 0)
    fail($sformatf("frame %0d: the walker lost %0d cycles with the next row's columns full", f.id, lost));
  checks++;
  if (check_begin < 0 || data_begin < 0)
    fail($sformatf("frame %0d: the map check or the data pass did not start", f.id));
  else if (data_begin - check_begin != f.check_cycles)
    fail($sformatf("frame %0d: the map check of %0d rows took %0d cycles, the model gives %0d", f.id,
                   f.check_rows, data_begin - check_begin, f.check_cycles));
endtask

task automatic run_dense_maps();
  frame_c f;
  int     seed;

  if ($value$plusargs("seed=%d", seed))
    process::self().srandom(seed);
  wait_idle();
  bin_mode = 1;
  eq_gap_percent = 0;
  map_gap_percent = 0;
  stall_percent = 0;
  cycle_limit = cycle + 1500000;
  for (int diuc = 0; diuc < 13; diuc++)
    set_profile(diuc, $urandom_range(3));
  set_enable(1'b1);

  repeat (6) begin
    case ($urandom_range(2))
      0:       ready_percent = 100;
      1:       ready_percent = 40;
      default: ready_percent = 5;
    endcase
    set_cell($urandom_range(2), $urandom_range(31));
    f = dense_frame();
    queue_frame(f);
    watch_dense_frame(f);
  end
  check_registers();
endtask
