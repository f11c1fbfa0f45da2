`timescale 1ns/1ps

module fetch_reset_tb;

  localparam logic [1:0] KIND_L2 = 2'd0;
  localparam logic [1:0] KIND_L1 = 2'd1;
  localparam logic [1:0] KIND_L0 = 2'd2;
  localparam logic [1:0] KIND_VECTOR = 2'd3;
  localparam int ABORT_LOW_CYCLES = 3;  // tile rst_n low after an abort
  localparam int RESET_LOW_CYCLES = 4;  // rst_n low, the shortest reset allowed
  localparam int OBSERVE_CYCLES = 40;

  localparam int BUS_WIN0 = 0;
  localparam int BUS_WIN1 = 1;
  localparam int BUS_PATCH = 2;
  localparam int BUS_VECTOR = 3;
  localparam int BUS_DONE = 4;
  localparam int BUS_HANDOFF = 5;

  // CLOCK
  logic clk;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // SEQUENCER PORTS
  logic             rst_n;
  logic             cancel;
  logic [2:0]       ctx_radius_l2;
  logic [1:0]       ctx_radius_l1;
  logic [1:0]       ctx_radius_l0;
  logic             pyramid_done;
  logic [5:0]       pyramid_block;
  logic             vectors_done;
  logic [5:0]       vectors_done_block;
  logic [7:0]       tile_done;
  logic             cmd_start;
  logic [7:0]       tile_en;
  logic [7:0]       tile_rst_n;
  logic [2:0]       tile_radius_l2;
  logic [1:0]       tile_radius_l1;
  logic [1:0]       tile_radius_l0;
  logic             align_begin_block;
  logic [5:0]       align_block;
  logic             cur_buffer;
  logic [1:0]       buffer_busy;
  logic             idle;
  logic             running;
  logic             reset_pending;
  logic [15:0]      align_cycles;
  logic             align_cycles_valid;

  // FETCH PORTS
  logic [7:0]       req_valid;
  logic [7:0][1:0]  req_kind;
  logic [7:0]       req_patch;
  logic [7:0][7:0]  req_dx;
  logic [7:0][7:0]  req_dy;
  logic [7:0][3:0]  req_handoff;
  logic [7:0]       win0_valid;
  logic [4:0]       win0_row;
  logic [127:0]     win0_data;
  logic [7:0]       win1_valid;
  logic [4:0]       win1_row;
  logic [127:0]     win1_data;
  logic [7:0]       pat_valid;
  logic [2:0]       pat_beat;
  logic [127:0]     pat_data;
  logic [5:0]       fetch_ce;
  logic [5:0][5:0]  fetch_addr;
  logic             fetch_grant;
  logic [5:0][255:0] bank_rdata;
  logic             vec_valid;
  logic [5:0]       vec_block;
  logic [3:0]       vec_patch;
  logic [7:0]       vec_dx;
  logic [7:0]       vec_dy;
  logic [3:0]       handoff_cycles;
  logic             handoff_cycles_valid;
  logic             busy;

  // The released fetch has no tile_rst_n port, and there the bench signal stays unconnected. The fetch
  // runs on clk itself, since the top's clock gate for it is open from the cancel cycle until after the
  // tile resets release.
  align_sequencer u_align_sequencer (.*);
  window_fetch u_window_fetch (.*);

  // RESULTS
  int errors;
  longint cycle;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic void finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(posedge clk)
    cycle++;

  // PYRAMID BANKS
  // Each bank word is a hash of bank and address, so a row from the wrong bank or address shows. A read
  // refused by the grant returns other data, as the summer's access would.
  function automatic logic [255:0] bank_word(int bank, logic [5:0] address);
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] value;
      value = ((32'(bank) << 9) | (32'(address) << 3) | 32'(k)) * 32'h9e37_79b1;
      value = value ^ (value >> 15);
      value = value * 32'h85eb_ca77;
      value = value ^ (value >> 13);
      word[32 * k +: 32] = value;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    for (int b = 0; b < 6; b++) begin
      if (fetch_ce[b] === 1'b1)
        bank_rdata[b] <= fetch_grant ? bank_word(b, fetch_addr[b]) : ~bank_word(b, fetch_addr[b]);
      else if (fetch_ce[b] !== 1'b0)
        bank_rdata[b] <= 'x;
    end
  end

  // Stalls of the bank grant, about one cycle in eight, from a private generator.
  logic [31:0] stall_state;

  always @(negedge clk) begin
    stall_state = stall_state ^ (stall_state << 13);
    stall_state = stall_state ^ (stall_state >> 17);
    stall_state = stall_state ^ (stall_state << 5);
    fetch_grant = stall_state[2:0] != 3'd0;
  end

  // OUTPUT RECORD
  // Every row, beat, vector, done flag and hand-off, by the cycle in which it is on the port.
  typedef struct {
    longint       cycle;
    int           bus;
    int           tile;
    int           index;
    logic [127:0] data;
  } item_t;

  item_t items [$];
  bit watching;

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown({win0_valid, win1_valid, pat_valid, vec_valid, tile_done, handoff_cycles_valid}))
        fail($sformatf("UNKNOWN VALID in cycle %0d: win0 %b win1 %b pat %b vec %b done %b", cycle, win0_valid,
                       win1_valid, pat_valid, vec_valid, tile_done));
      for (int t = 0; t < 8; t++) begin
        if (win0_valid[t] === 1'b1)
          items.push_back('{cycle, BUS_WIN0, t, int'(win0_row), win0_data});
        if (win1_valid[t] === 1'b1)
          items.push_back('{cycle, BUS_WIN1, t, int'(win1_row), win1_data});
        if (pat_valid[t] === 1'b1)
          items.push_back('{cycle, BUS_PATCH, t, int'(pat_beat), pat_data});
        if (tile_done[t] === 1'b1)
          items.push_back('{cycle, BUS_DONE, t, 0, 128'd0});
      end
      if (vec_valid === 1'b1)
        items.push_back('{cycle, BUS_VECTOR, int'(vec_patch[3:1]), int'(vec_patch),
                          128'({vec_block, vec_dx, vec_dy})});
      if (handoff_cycles_valid === 1'b1)
        items.push_back('{cycle, BUS_HANDOFF, -1, int'(handoff_cycles), 128'd0});
    end
  end

  function automatic string describe(item_t item);
    case (item.bus)
      BUS_WIN0: return $sformatf("win0_valid[%0d] row %0d", item.tile, item.index);
      BUS_WIN1: return $sformatf("win1_valid[%0d] row %0d", item.tile, item.index);
      BUS_PATCH: return $sformatf("pat_valid[%0d] beat %0d", item.tile, item.index);
      BUS_VECTOR: return $sformatf("vec_valid patch %0d", item.index);
      BUS_DONE: return $sformatf("tile_done[%0d]", item.tile);
      default: return $sformatf("handoff_cycles_valid (%0d)", item.index);
    endcase
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      KIND_L2: return "L2";
      KIND_L1: return "L1";
      KIND_L0: return "L0";
      default: return "vector";
    endcase
  endfunction

  // REQUESTS
  // A window request carries a vector of the level before whose patch lies inside that level's image.
  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic int patch_of(int tile, bit patch);
    return 4 * (tile / 2) + 2 * (tile % 2) + int'(patch);
  endfunction

  function automatic void request_vector(int tile, logic [1:0] kind, bit patch, output int dx, output int dy);
    int p;
    p = patch_of(tile, patch);
    case (kind)
      KIND_L2: begin
        dx = 0;
        dy = 0;
      end
      KIND_L1: begin
        dx = clamp((tile * 7 + 3) % 11 - 5, -4 * (p % 4), 12 - 4 * (p % 4));
        dy = clamp((tile * 3 + 8) % 11 - 5, -4 * (p / 4), 12 - 4 * (p / 4));
      end
      KIND_L0: begin
        dx = clamp((tile * 5 + 2) % 27 - 13, -8 * (p % 4), 24 - 8 * (p % 4));
        dy = clamp((tile * 11 + 20) % 27 - 13, -8 * (p / 4), 24 - 8 * (p / 4));
      end
      default: begin
        dx = (tile * 9 + 5) % 59 - 29;
        dy = (tile * 13 + 40) % 59 - 29;
      end
    endcase
  endfunction

  // Windows alternate their patch by tile, and every final vector is the second patch's, which sets the
  // tile's done flag.
  function automatic bit request_patch(int tile, logic [1:0] kind);
    return (kind == KIND_VECTOR) ? 1'b1 : 1'(tile % 2);
  endfunction

  // Drives one request for the current cycle; the caller clears req_valid in the next.
  task automatic drive_request(int tile, logic [1:0] kind);
    int dx;
    int dy;
    request_vector(tile, kind, request_patch(tile, kind), dx, dy);
    req_valid[tile] = 1'b1;
    req_kind[tile] = kind;
    req_patch[tile] = request_patch(tile, kind);
    req_dx[tile] = 8'(dx);
    req_dy[tile] = 8'(dy);
    req_handoff[tile] = 4'd9;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    req_valid = '0;
    cancel = 1'b0;
    pyramid_done = 1'b0;
  endtask

  task automatic wait_quiet();
    int quiet;
    int count;
    quiet = 0;
    count = 0;
    while (quiet < 4 && count < 500) begin
      next_cycle();
      quiet = (busy === 1'b0 && tile_rst_n === 8'hff) ? quiet + 1 : 0;
      count++;
    end
    if (quiet < 4)
      fail($sformatf("FETCH NEVER IDLE by cycle %0d", cycle));
  endtask

  // REFERENCE WINDOWS
  // One clean window per tile, level and current buffer, with no cancel before it.
  typedef struct {
    bit           valid;
    item_t        rows0 [$];
    item_t        rows1 [$];
    item_t        beats [$];
  } window_t;

  window_t reference [2][8][3];

  function automatic void split(item_t from [$], int tile, longint first_cycle, output window_t window);
    window.valid = 1;
    window.rows0.delete();
    window.rows1.delete();
    window.beats.delete();
    foreach (from[i]) begin
      if (from[i].tile == tile && from[i].cycle >= first_cycle) begin
        case (from[i].bus)
          BUS_WIN0: window.rows0.push_back(from[i]);
          BUS_WIN1: window.rows1.push_back(from[i]);
          BUS_PATCH: window.beats.push_back(from[i]);
          default: ;
        endcase
      end
    end
  endfunction

  function automatic int window_rows(logic [1:0] kind);
    return (kind == KIND_L0) ? 22 : 14;
  endfunction

  function automatic int window_beats(logic [1:0] kind);
    return (kind == KIND_L2) ? 1 : (kind == KIND_L1) ? 4 : 8;
  endfunction

  // Window rows 0, 2, 4 lie on odd image rows at every level, so they come on bus 1.
  function automatic bit window_well_formed(window_t window, logic [1:0] kind);
    if (window.rows0.size() != window_rows(kind) / 2 || window.rows1.size() != window_rows(kind) / 2)
      return 0;
    if (window.beats.size() != window_beats(kind))
      return 0;
    foreach (window.rows1[i])
      if (window.rows1[i].index != 2 * i || window.rows0[i].index != 2 * i + 1)
        return 0;
    foreach (window.beats[i])
      if (window.beats[i].index != i)
        return 0;
    return 1;
  endfunction

  task automatic capture_reference();
    for (int tile = 0; tile < 8; tile++) begin
      for (int level = 0; level < 3; level++) begin
        logic [1:0] kind;
        longint first;
        bit buffer;
        kind = 2'(level);
        wait_quiet();
        items.delete();
        buffer = cur_buffer;
        drive_request(tile, kind);
        first = cycle;
        repeat (OBSERVE_CYCLES) next_cycle();
        split(items, tile, first, reference[buffer][tile][level]);
        foreach (items[i])
          if (items[i].tile != tile && items[i].bus != BUS_HANDOFF)
            fail($sformatf("REFERENCE: %s for a request of tile %0d", describe(items[i]), tile));
        if (!window_well_formed(reference[buffer][tile][level], kind))
          fail($sformatf("REFERENCE WINDOW MALFORMED: tile %0d %s buffer %0d: %0d and %0d rows, %0d beats", tile,
                         kind_name(kind), buffer, reference[buffer][tile][level].rows0.size(),
                         reference[buffer][tile][level].rows1.size(), reference[buffer][tile][level].beats.size()));
      end
    end
    $display("reference windows of 8 tiles at L2, L1 and L0, buffer %0d", cur_buffer);
  endtask

  function automatic string compare_items(string what, item_t got [$], item_t want [$], int count);
    if (got.size() != count)
      return $sformatf("%0d %s, reference %0d", got.size(), what, count);
    for (int i = 0; i < count; i++)
      if (got[i].index != want[i].index || got[i].data !== want[i].data)
        return $sformatf("%s %0d (index %0d, cycle %0d) differs from the reference (index %0d)", what, i,
                         got[i].index, got[i].cycle, want[i].index);
    return "";
  endfunction

  // Compares the tile's rows and beats from first_cycle on with the reference, the first count of them
  // when prefix is set.
  function automatic string compare_window(int tile, logic [1:0] kind, bit buffer, longint first_cycle,
                                           bit prefix, int count);
    window_t got;
    window_t want;
    string message;
    split(items, tile, first_cycle, got);
    want = reference[buffer][tile][int'(kind)];
    if (!want.valid)
      return "no reference";
    message = compare_items("win0 rows", got.rows0, want.rows0, prefix ? got.rows0.size() : want.rows0.size());
    if (message == "")
      message = compare_items("win1 rows", got.rows1, want.rows1, prefix ? got.rows1.size() : want.rows1.size());
    if (message == "")
      message = compare_items("patch beats", got.beats, want.beats, prefix ? got.beats.size() : want.beats.size());
    if (message == "" && prefix && (got.rows0.size() != count || got.rows1.size() != count))
      message = $sformatf("%0d and %0d rows before the cancel, expected %0d on each bus", got.rows0.size(),
                          got.rows1.size(), count);
    return message;
  endfunction

  // CANCELS
  // The cancel cycle is the abort pulse's, or the first cycle with rst_n low. The tiles' rst_n is low from
  // the next cycle, for 3 cycles after an abort and for 4 after a reset of 4 cycles.
  function automatic int release_offset(bit use_reset);
    return use_reset ? RESET_LOW_CYCLES + 1 : ABORT_LOW_CYCLES + 1;
  endfunction

  function automatic string cancel_name(bit use_reset);
    return use_reset ? "reset" : "abort";
  endfunction

  // Drives the cancel of cycle offset k, and checks the tile resets against it.
  task automatic drive_cancel(bit use_reset, int k, string name);
    logic [7:0] want;
    cancel = !use_reset && k == 0;
    rst_n = !(use_reset && k < RESET_LOW_CYCLES);
    want = (k >= 1 && k < release_offset(use_reset)) ? 8'h00 : 8'hff;
    if (k <= release_offset(use_reset) && tile_rst_n !== want)
      fail($sformatf("TILE RESET TIMING: %s: tile_rst_n %b in cycle cancel+%0d, expected %b", name, tile_rst_n, k,
                     want));
  endtask

  // A request of one tile in cycle cancel + offset, nothing in flight at the cancel.
  task automatic request_case(bit use_reset, logic [1:0] kind, int offset, int tile);
    string name;
    longint cancel_cycle;
    longint request_cycle;
    bit buffer;
    bit taken;
    logic [5:0] block;
    int dx;
    int dy;
    int served;
    item_t wrong [$];
    string message;
    name = $sformatf("%s, %s request of tile %0d in cycle cancel+%0d", cancel_name(use_reset), kind_name(kind), tile,
                     offset);
    taken = offset == release_offset(use_reset);
    wait_quiet();
    items.delete();
    for (int k = 0; k <= release_offset(use_reset) + 1; k++) begin
      if (k > 0)
        next_cycle();
      if (k == 0)
        cancel_cycle = cycle;
      drive_cancel(use_reset, k, name);
      if (k == offset) begin
        drive_request(tile, kind);
        request_cycle = cycle;
        buffer = cur_buffer;
        block = align_block;
      end
    end
    repeat (OBSERVE_CYCLES) next_cycle();

    served = 0;
    wrong.delete();
    foreach (items[i]) begin
      if (items[i].cycle <= cancel_cycle || (taken && items[i].bus == BUS_HANDOFF))
        continue;
      if (!taken || items[i].cycle <= request_cycle || items[i].tile != tile)
        wrong.push_back(items[i]);
      else
        served++;
    end
    if (wrong.size() > 0)
      fail($sformatf("%s: %s: %s in cycle cancel+%0d, %0d such outputs",
                     taken ? "OUTPUT NOT REQUESTED" : "REFUSED REQUEST SERVED", name, describe(wrong[0]),
                     wrong[0].cycle - cancel_cycle, wrong.size()));

    message = "";
    if (taken && served == 0)
      message = "TAKEN REQUEST NOT SERVED";
    if (taken && served > 0 && kind != KIND_VECTOR) begin
      message = compare_window(tile, kind, buffer, request_cycle + 1, 0, 0);
      if (message != "")
        message = {"TAKEN REQUEST WRONG WINDOW: ", message};
    end
    if (taken && served > 0 && kind == KIND_VECTOR) begin
      item_t vectors [$];
      item_t dones [$];
      request_vector(tile, kind, request_patch(tile, kind), dx, dy);
      vectors = items.find(item) with (item.bus == BUS_VECTOR);
      dones = items.find(item) with (item.bus == BUS_DONE);
      if (vectors.size() != 1)
        message = $sformatf("TAKEN REQUEST WRONG VECTOR: %0d final vectors", vectors.size());
      else if (vectors[0].index != 2 * tile + int'(request_patch(tile, kind))
               || vectors[0].data[21:0] !== {block, 8'(dx), 8'(dy)})
        message = $sformatf("TAKEN REQUEST WRONG VECTOR: patch %0d block %0d dx %0d dy %0d", vectors[0].index,
                            vectors[0].data[21:16], $signed(vectors[0].data[15:8]), $signed(vectors[0].data[7:0]));
      else if (dones.size() != 1)
        message = $sformatf("TAKEN REQUEST WRONG DONE: tile_done[%0d] high in %0d cycles", tile, dones.size());
    end
    if (message != "")
      fail($sformatf("%s: %s", message, name));

    if (wrong.size() > 0 || message != "")
      $display("case %s: FAIL", name);
    else if (taken)
      $display("case %s: taken, %0d outputs as the reference", name, served);
    else
      $display("case %s: refused", name);
  endtask

  // A window of one tile is on the buses at the cancel, and a second tile's request waits behind it.
  task automatic service_case(bit use_reset, logic [1:0] kind, int tile, int rows_before);
    string name;
    longint cancel_cycle;
    longint request_cycle;
    bit buffer;
    int other;
    int row_cycles;
    item_t late [$];
    item_t stray [$];
    string message;
    other = (tile + 3) % 8;
    name = $sformatf("%s in row cycle %0d of the %s window of tile %0d, tile %0d waiting", cancel_name(use_reset),
                     rows_before, kind_name(kind), tile, other);
    wait_quiet();
    items.delete();
    drive_request(tile, kind);
    request_cycle = cycle;
    buffer = cur_buffer;
    row_cycles = 0;
    while (row_cycles < rows_before && cycle < request_cycle + OBSERVE_CYCLES) begin
      next_cycle();
      if (win0_valid[tile] === 1'b1 || win1_valid[tile] === 1'b1)
        row_cycles++;
      // The second request comes once the first window is on the buses, so that it is the one waiting.
      if (row_cycles == 1 && rows_before > 1)
        drive_request(other, KIND_L2);
    end
    cancel_cycle = cycle;
    for (int k = 0; k <= release_offset(use_reset); k++) begin
      if (k > 0)
        next_cycle();
      drive_cancel(use_reset, k, name);
    end
    repeat (OBSERVE_CYCLES) next_cycle();

    late = items.find(item) with (item.cycle > cancel_cycle && item.bus != BUS_HANDOFF);
    if (late.size() > 0)
      fail($sformatf("OUTPUT AFTER CANCEL: %s: %s in cycle cancel+%0d, %0d such outputs", name, describe(late[0]),
                     late[0].cycle - cancel_cycle, late.size()));
    stray = items.find(item) with (item.tile != tile && item.bus != BUS_HANDOFF);
    if (stray.size() > 0)
      fail($sformatf("OUTPUT NOT REQUESTED: %s: %s in cycle %0d from the cancel, %0d such outputs", name,
                     describe(stray[0]), stray[0].cycle - cancel_cycle, stray.size()));
    message = compare_window(tile, kind, buffer, request_cycle + 1, 1, rows_before);
    if (message != "")
      fail($sformatf("WINDOW BEFORE CANCEL WRONG: %s: %s", name, message));
    if (late.size() > 0 || stray.size() > 0 || message != "")
      $display("case %s: FAIL", name);
    else
      $display("case %s: %0d row cycles, none after the cancel cycle", name, rows_before);
  endtask

  // A final vector requested in the cycle before the cancel has not left the fetch at the cancel.
  task automatic vector_case(bit use_reset, int tile);
    string name;
    longint cancel_cycle;
    item_t late [$];
    name = $sformatf("%s after a final vector request of tile %0d", cancel_name(use_reset), tile);
    wait_quiet();
    items.delete();
    drive_request(tile, KIND_VECTOR);
    next_cycle();
    cancel_cycle = cycle;
    for (int k = 0; k <= release_offset(use_reset); k++) begin
      if (k > 0)
        next_cycle();
      drive_cancel(use_reset, k, name);
    end
    repeat (OBSERVE_CYCLES) next_cycle();
    late = items.find(item) with (item.cycle > cancel_cycle && item.bus == BUS_VECTOR);
    if (late.size() > 0)
      fail($sformatf("VECTOR AFTER CANCEL: %s: %s in cycle cancel+%0d", name, describe(late[0]),
                     late[0].cycle - cancel_cycle));
    $display("case %s: %s", name, late.size() > 0 ? "FAIL" : "vector dropped");
  endtask

  // WATCHDOG
  initial begin
    #(50000.0);
    fail($sformatf("WATCHDOG at cycle %0d", cycle));
    finish();
  end

  // SEQUENCE
  initial begin
    int number;
    errors = 0;
    cycle = 0;
    watching = 0;
    stall_state = 32'h2545_f491;
    rst_n = 1'b0;
    cancel = 1'b0;
    ctx_radius_l2 = 3'd5;
    ctx_radius_l1 = 2'd3;
    ctx_radius_l0 = 2'd3;
    pyramid_done = 1'b0;
    pyramid_block = 6'd0;
    vectors_done = 1'b0;
    vectors_done_block = 6'd0;
    req_valid = '0;
    req_kind = '0;
    req_patch = '0;
    req_dx = '0;
    req_dy = '0;
    req_handoff = '0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    watching = 1;

    // References in buffer A after reset, then in buffer B once block 2 is started.
    capture_reference();
    pyramid_block = 6'd2;
    pyramid_done = 1'b1;
    next_cycle();
    repeat (4) next_cycle();
    if (cur_buffer !== 1'b1 || align_block !== 6'd2)
      fail($sformatf("BLOCK START: cur_buffer %b align_block %0d after block 2's pyramid", cur_buffer, align_block));
    capture_reference();

    // Aborts keep block 2 and buffer B, and the first reset returns to block 0 and buffer A.
    number = 0;
    for (int use_reset = 0; use_reset < 2; use_reset++)
      for (int kind = 0; kind < 4; kind++)
        for (int offset = 0; offset <= release_offset(1'(use_reset)); offset++) begin
          request_case(1'(use_reset), 2'(kind), offset, (3 * number + 1) % 8);
          number++;
        end

    for (int use_reset = 0; use_reset < 2; use_reset++) begin
      for (int kind = 0; kind < 3; kind++)
        service_case(1'(use_reset), 2'(kind), (5 * kind + 2 + use_reset) % 8, 3);
      vector_case(1'(use_reset), 6 - use_reset);
    end

    wait_quiet();
    $display("%0d cases", number + 8);
    finish();
  end

endmodule
