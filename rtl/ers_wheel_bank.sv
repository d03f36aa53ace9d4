module ers_wheel_bank
  import ers_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // next pointer values and walk enable of the top, registered here
  input  logic [19:0]         fine_next,
  input  logic [15:0]         coarse_next,
  input  logic                walk_next,

  // store insert
  input  logic                ins_push,
  input  logic [1:0]          ins_kind,
  input  logic [4:0]          ins_fine_index,
  input  logic [4:0]          ins_coarse_index,
  input  logic [ROW_W-1:0]    ins_row,
  output logic [8:0]          ins_link,

  // descriptor port
  output logic                dreq_valid,
  output logic                dreq_write,
  output logic [ROW_W-1:0]    dreq_row,
  output logic [DESC_W-1:0]   dreq_wdata,
  input  logic                dreq_grant,
  input  logic                drsp_next,
  input  logic                drsp_valid,
  input  logic [DESC_W-1:0]   drsp_data,
  input  logic                read_busy,

  // rescue read, requested by a one-cycle pulse
  input  logic                rescue_req,
  input  logic [ROW_W-1:0]    rescue_row,
  output logic                rescue_valid,

  // drained cells, held in the top; a take returns here a cycle later
  output logic                drain_valid,
  input  logic                hold_take,
  input  logic                room_ahead,

  // pointer conditions for the present pointer values
  output logic                fine_hold,
  output logic                coarse_hold
);

  localparam logic [1:0] KIND_NOW = 2'd0;
  localparam logic [1:0] KIND_FINE = 2'd1;
  localparam logic [1:0] KIND_COARSE = 2'd2;
  localparam logic [1:0] KIND_PARK = 2'd3;

  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_WALK = 3'd1;
  localparam logic [2:0] TAG_DRAIN = 3'd2;
  localparam logic [2:0] TAG_RESCUE = 3'd3;
  localparam logic [2:0] TAG_FIX = 3'd4;
  localparam logic [2:0] TAG_DRAIN_SECOND = 3'd5;

  localparam logic [1:0] FIX_IDLE = 2'd0;
  localparam logic [1:0] FIX_WAIT = 2'd1;
  localparam logic [1:0] FIX_WRITE = 2'd2;

  localparam logic [1:0] WALK_IDLE = 2'd0;
  localparam logic [1:0] WALK_WAIT = 2'd1;
  localparam logic [1:0] WALK_TARGET = 2'd2;
  localparam logic [1:0] WALK_WRITE = 2'd3;


  logic [8:0]       coarse_head [32];
  logic [8:0]       fine_head [32];
  logic [8:0]       now_head [2];
  logic [31:0]      coarse_valid;
  logic [31:0]      fine_valid;
  logic [1:0]       now_valid;
  logic [ROW_W-1:0] coarse_row [32];
  logic [ROW_W-1:0] fine_row [32];
  logic [ROW_W-1:0] now_row [2];

  for (genvar bin = 0; bin < 32; bin++) begin : g_head
    assign coarse_head[bin] = {coarse_valid[bin], coarse_row[bin]};
    assign fine_head[bin] = {fine_valid[bin], fine_row[bin]};
  end

  assign now_head[0] = {now_valid[0], now_row[0]};
  assign now_head[1] = {now_valid[1], now_row[1]};
  logic       now_input;

  // pointers, equal to the top's in every cycle, since the top sends the value that its own registers load
  logic [19:0] fine_ptr;
  logic [15:0] coarse_ptr;
  logic        walk_enable;

  always_ff @(posedge clk) begin
    fine_ptr <= fine_next;
    coarse_ptr <= coarse_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_enable <= 1'b0;
    end else begin
      walk_enable <= walk_next;
    end
  end

  logic [4:0] fine_index;
  logic [4:0] ahead_index;
  logic [4:0] coarse_index;
  logic [4:0] park_index;

  assign fine_index = fine_ptr[4:0];
  assign ahead_index = fine_ptr[4:0] + 5'd1;
  assign coarse_index = coarse_ptr[4:0];
  assign park_index = coarse_ptr[4:0] - 5'd1;

  logic                store_pending;
  logic                grant_rescue;
  logic                grant_walk_write;
  logic                grant_drain;
  logic                grant_walk_read;
  logic                grant_fix_read;
  logic                grant_fix_write;

  // engines
  logic [1:0]          walk_state;
  logic [ROW_W-1:0]    walk_row;
  logic [DESC_W-1:9]   walk_desc;
  logic [1:0]          walk_kind;
  logic [4:0]          walk_index;
  logic [1:0]          chain_busy;
  logic [1:0]          chain_now;
  logic [4:0]          chain_bin [2];
  logic [1:0]          hold_count;
  logic [1:0]          held;
  logic                hold_take_last;
  logic                hold_room;

  // A store to a non-empty due-now list or fine bin is appended at its tail, so the drainer takes the list
  // in store order. The old tail's link is set by a fixup that reads its descriptor and writes it back,
  // since the macro has no write mask. The drainer waits while a fixup of its list is queued.
  logic [1:0]          fix_valid;
  logic                fix_head;
  logic                fix_tail;
  logic [1:0]          fix_state;
  logic [5:0]          fix_list [2];
  logic [ROW_W-1:0]    fix_tail_row [2];
  logic [ROW_W-1:0]    fix_new_row [2];
  logic [DESC_W-1:9]   fix_word;
  logic                fix_pending;
  logic                fix_room;
  logic                fix_on_now;
  logic                fix_on_fine;
  logic                fix_on_ahead;

  // list valid bits for the engines' decisions
  logic drain_list_valid;
  logic input_list_valid;
  logic walk_list_valid;
  logic fine_list_valid;
  logic ahead_list_valid;

  assign drain_list_valid = now_valid[~now_input];
  assign input_list_valid = now_valid[now_input];
  assign walk_list_valid = coarse_valid[coarse_index];
  assign fine_list_valid = fine_valid[fine_index];
  assign ahead_list_valid = fine_valid[ahead_index];

  assign fix_pending = fix_valid[fix_head];
  assign fix_room = ~&fix_valid;
  assign fix_on_now = (fix_valid[0] & (fix_list[0] == {5'b10000, ~now_input})) |
                      (fix_valid[1] & (fix_list[1] == {5'b10000, ~now_input}));
  assign fix_on_fine = (fix_valid[0] & (fix_list[0] == {1'b0, fine_index})) |
                       (fix_valid[1] & (fix_list[1] == {1'b0, fine_index}));
  assign fix_on_ahead = (fix_valid[0] & (fix_list[0] == {1'b0, ahead_index})) |
                        (fix_valid[1] & (fix_list[1] == {1'b0, ahead_index}));

  // the walker writes with a link it sampled in the cycle before, when no list of this bank changed
  logic       walk_link_ok;
  logic [8:0] walk_link;
  logic       walk_sampling;

  assign walk_sampling = walk_state == WALK_WRITE;

  // read ports: the store insert's own, the walker's and the drainer's
  logic [4:0] walk_coarse_index;
  logic [8:0] walk_fine_port;
  logic [8:0] walk_coarse_port;
  logic [7:0] drain_fine_row;
  logic [7:0] drain_ahead_row;

  assign walk_coarse_index = walk_sampling ? walk_index : coarse_index;
  assign walk_fine_port = fine_head[walk_index];
  assign walk_coarse_port = coarse_head[walk_coarse_index];
  assign drain_fine_row = fine_row[fine_index];
  assign drain_ahead_row = fine_row[ahead_index];

  // Candidate heads for the store insert are registered with its kind, and the link is chosen in the cycle
  // after the insert, the cycle of the descriptor write. The lists cannot change in between: the bank takes
  // no walker write in either cycle and no list under a pointer is a target.
  logic [1:0] link_kind;
  logic [8:0] link_now;
  logic [8:0] link_fine;
  logic [8:0] link_coarse;
  logic [8:0] link_park;
  logic       link_room;
  logic [8:0] link_head;
  logic       store_append;

  always_ff @(posedge clk) begin
    link_room <= fix_room;
    link_kind <= ins_kind;
    link_now <= now_head[now_input];
    link_fine <= fine_head[ins_fine_index];
    link_coarse <= coarse_head[ins_coarse_index];
    link_park <= coarse_head[park_index];
  end

  always_comb begin
    case (link_kind)
      KIND_NOW: link_head = link_now;
      KIND_FINE: link_head = link_fine;
      KIND_COARSE: link_head = link_coarse;
      default: link_head = link_park;
    endcase
  end

  // a store to a due-now list or fine bin that holds cells goes to its tail while a fixup is free
  assign store_append = link_room & (((link_kind == KIND_NOW) & link_now[8]) | ((link_kind == KIND_FINE) & link_fine[8]));
  assign ins_link = store_append ? 9'h100 : {~link_head[8], link_head[7:0]};

  logic [8:0] walk_link_head;

  always_comb begin
    case (walk_kind)
      KIND_NOW: walk_link_head = now_head[now_input];
      KIND_FINE: walk_link_head = walk_fine_port;
      default: walk_link_head = walk_coarse_port;
    endcase
  end

  logic drain_swap;

  assign drain_swap = ~now_taken & ~drain_list_valid & input_list_valid & ~ins_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_link_ok <= 1'b0;
    end else begin
      walk_link_ok <= walk_sampling & ~store_pending & ~drain_swap & ~grant_walk_write;
    end
  end

  always_ff @(posedge clk) begin
    walk_link <= walk_link_head;
  end

  // Requests are registered and offered to the bank in the next cycle, so the port leaves from flip-flops.
  // A request stays valid until granted: nothing but its own engine pops the list it reads.
  localparam logic [2:0] REQ_RESCUE = 3'd0;
  localparam logic [2:0] REQ_WALK_WRITE = 3'd1;
  localparam logic [2:0] REQ_DRAIN = 3'd2;
  localparam logic [2:0] REQ_WALK_READ = 3'd3;
  localparam logic [2:0] REQ_FIX_WRITE = 3'd4;
  localparam logic [2:0] REQ_FIX_READ = 3'd5;

  logic             req_valid;
  logic [2:0]       req_engine;
  logic [ROW_W-1:0] req_row;
  logic             req_now;
  logic [4:0]       req_bin;
  logic             req_chain;
  logic             req_granted;

  logic want_rescue;
  logic want_walk_write;
  logic want_drain_now;
  logic want_drain_fine;
  logic want_drain_ahead;
  logic want_drain;
  logic want_walk_read;
  logic want_fix_write;
  logic want_fix_read;

  // the engine granted in this cycle asks no more; a rescue stays asked for from its pulse to its grant
  logic rescue_pending;

  assign want_rescue = (rescue_req | rescue_pending) & ~grant_rescue;

  always_ff @(posedge clk) begin
    if (rst) begin
      rescue_pending <= 1'b0;
    end else begin
      rescue_pending <= want_rescue;
    end
  end

  // A walk write is not asked for either of the two cycles after a store insert, in which it would wait in the
  // request register and keep the drainer off the free cycles between a burst of stores.
  assign want_walk_write = (walk_state == WALK_WRITE) & ~grant_walk_write & ~store_pending & ~ins_push;
  assign want_fix_write = (fix_state == FIX_WRITE) & ~grant_fix_write;
  assign want_fix_read = (fix_state == FIX_IDLE) & fix_pending & ~grant_fix_read;
  // Two drain reads are in flight at most, on two different lists, and each list has one at a time since a
  // read needs the link of the one before. A list or chain granted in this cycle counts as taken.
  logic [1:0] chain_taken;
  logic       now_taken;
  logic       fine_taken;
  logic       ahead_taken;
  logic       chain_free;
  logic       chain_next;

  for (genvar chain = 0; chain < 2; chain++) begin : g_chain_taken
    assign chain_taken[chain] = chain_busy[chain] | (grant_drain & (req_chain == 1'(chain)));
  end

  assign now_taken = (chain_busy[0] & chain_now[0]) | (chain_busy[1] & chain_now[1]) | (grant_drain & req_now);
  assign fine_taken = (chain_busy[0] & ~chain_now[0] & (chain_bin[0] == fine_index)) |
                      (chain_busy[1] & ~chain_now[1] & (chain_bin[1] == fine_index)) |
                      (grant_drain & ~req_now & (req_bin == fine_index));
  assign ahead_taken = (chain_busy[0] & ~chain_now[0] & (chain_bin[0] == ahead_index)) |
                       (chain_busy[1] & ~chain_now[1] & (chain_bin[1] == ahead_index)) |
                       (grant_drain & ~req_now & (req_bin == ahead_index));
  assign chain_free = ~&chain_taken;
  assign hold_room = (3'(held) + 3'(chain_taken[0]) + 3'(chain_taken[1])) < 3'd3;
  assign chain_next = chain_taken[0];

  assign want_drain_now = chain_free & hold_room & drain_list_valid & ~fix_on_now & ~now_taken;
  assign want_drain_fine = chain_free & hold_room & fine_list_valid & ~fix_on_fine & ~fine_taken;
  assign want_drain_ahead = chain_free & hold_room & room_ahead & ahead_list_valid & ~fix_on_ahead & ~ahead_taken;
  assign want_drain = want_drain_now | want_drain_fine | want_drain_ahead;
  assign want_walk_read = (walk_state == WALK_IDLE) & walk_enable & walk_list_valid & ~grant_walk_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= want_rescue | want_walk_write | want_drain | want_fix_write | want_fix_read | want_walk_read;
    end
  end

  always_ff @(posedge clk) begin
    req_now <= want_drain_now;
    req_bin <= want_drain_fine ? fine_index : ahead_index;
    req_chain <= chain_next;
    if (want_rescue) begin
      req_engine <= REQ_RESCUE;
      req_row <= rescue_row;
    end else if (want_walk_write) begin
      req_engine <= REQ_WALK_WRITE;
      req_row <= walk_row;
    end else if (want_drain_now) begin
      req_engine <= REQ_DRAIN;
      req_row <= now_row[~now_input];
    end else if (want_drain_fine) begin
      req_engine <= REQ_DRAIN;
      req_row <= drain_fine_row;
    end else if (want_drain_ahead) begin
      req_engine <= REQ_DRAIN;
      req_row <= drain_ahead_row;
    end else if (want_fix_write) begin
      req_engine <= REQ_FIX_WRITE;
      req_row <= fix_tail_row[fix_head];
    end else if (want_fix_read) begin
      req_engine <= REQ_FIX_READ;
      req_row <= fix_tail_row[fix_head];
    end else begin
      req_engine <= REQ_WALK_READ;
      req_row <= walk_coarse_port[7:0];
    end
  end

  // A walker write also needs a fresh link and no store push in this cycle. The port is not asked in the
  // cycle of a playout read of this bank, and the bank grants every other request except in the cycle of
  // its store, so the grant is known here from the store insert without the bank's answer.
  assign dreq_valid = req_valid & ~read_busy & ((req_engine != REQ_WALK_WRITE) | (walk_link_ok & ~store_pending));
  assign dreq_write = (req_engine == REQ_WALK_WRITE) | (req_engine == REQ_FIX_WRITE);
  assign dreq_row = req_row;
  assign dreq_wdata = (req_engine == REQ_FIX_WRITE) ? {fix_word, 1'b0, fix_new_row[fix_head]} :
                                                     {walk_desc, ~walk_link[8], walk_link[7:0]};

  assign req_granted = dreq_valid & ~ins_push;

  // Set by the first reset edge and read by the assertion alone, which must not judge a random start state
  // before it. The initial value holds only in simulation, and synthesis drops the unread flag.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  grant_matches: assert property (@(posedge clk) disable iff (rst || !reset_seen) dreq_grant == req_granted);
  assign grant_rescue = req_granted & (req_engine == REQ_RESCUE);
  assign grant_walk_write = req_granted & (req_engine == REQ_WALK_WRITE);
  assign grant_drain = req_granted & (req_engine == REQ_DRAIN);
  assign grant_walk_read = req_granted & (req_engine == REQ_WALK_READ);
  assign grant_fix_write = req_granted & (req_engine == REQ_FIX_WRITE);
  assign grant_fix_read = req_granted & (req_engine == REQ_FIX_READ);

  logic [2:0] grant_tag;

  always_comb begin
    if (grant_rescue) begin
      grant_tag = TAG_RESCUE;
    end else if (grant_drain) begin
      grant_tag = req_chain ? TAG_DRAIN_SECOND : TAG_DRAIN;
    end else if (grant_walk_read) begin
      grant_tag = TAG_WALK;
    end else if (grant_fix_read) begin
      grant_tag = TAG_FIX;
    end else begin
      grant_tag = TAG_NONE;
    end
  end

  // owner of each read in flight; the data returns three cycles after the grant
  logic [2:0] tag_pipe [3];
  logic       resp_valid;
  logic [2:0] resp_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_pipe[0] <= TAG_NONE;
      tag_pipe[1] <= TAG_NONE;
      tag_pipe[2] <= TAG_NONE;
    end else begin
      tag_pipe[0] <= grant_tag;
      tag_pipe[1] <= tag_pipe[0];
      tag_pipe[2] <= tag_pipe[1];
    end
  end

  assign resp_valid = drsp_valid & (tag_pipe[2] != TAG_NONE);
  assign resp_tag = tag_pipe[2];

  // rescue and drain answers leave from registers, loaded a cycle ahead from the tag pipe
  always_ff @(posedge clk) begin
    if (rst) begin
      rescue_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      rescue_valid <= drsp_next & (tag_pipe[1] == TAG_RESCUE);
      drain_valid <= drsp_next & ((tag_pipe[1] == TAG_DRAIN) | (tag_pipe[1] == TAG_DRAIN_SECOND));
    end
  end

  logic       walk_pop;
  logic       drain_pop;
  logic [1:0] chain_pop;
  logic [8:0] resp_link_head;

  assign walk_pop = resp_valid & (resp_tag == TAG_WALK);
  assign chain_pop[0] = resp_valid & (resp_tag == TAG_DRAIN);
  assign chain_pop[1] = resp_valid & (resp_tag == TAG_DRAIN_SECOND);
  assign drain_pop = |chain_pop;
  assign resp_link_head = {~drsp_data[DESC_LINK_END], drsp_data[7:0]};

  // coarse walker
  logic [1:0] walk_rule_kind;

  ers_insert_rule u_walk_rule (
    .due_period (walk_desc[DESC_DUE_LSB + 4 +: 20]),
    .fine_ptr   (fine_ptr),
    .coarse_ptr (coarse_ptr),
    .coarse_open (1'b0),
    .kind       (walk_rule_kind)
  );

  // A cell for the second bin after the fine pointer goes to the due-now list instead, since the pointer may
  // move at the end of the cycle that chooses the target, and that bin is then drained with the one before
  // it. The pointer then needs no hold around a walk's choice, which four busy walkers would otherwise keep
  // from ever moving.
  logic walk_next_bin;

  assign walk_next_bin = (walk_rule_kind == KIND_FINE) & (walk_desc[DESC_DUE_LSB + 4 +: 5] == fine_index + 5'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (grant_walk_read) begin
            walk_state <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          if (walk_pop) begin
            walk_state <= WALK_TARGET;
          end
        end
        WALK_TARGET: begin
          walk_state <= WALK_WRITE;
        end
        default: begin
          if (grant_walk_write) begin
            walk_state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (grant_walk_read) begin
      walk_row <= req_row;
    end
    if (walk_pop) begin
      walk_desc <= drsp_data[DESC_W-1:9];
    end
    if (walk_state == WALK_TARGET) begin
      walk_kind <= walk_next_bin ? KIND_NOW : walk_rule_kind;
      case (walk_rule_kind)
        KIND_FINE: walk_index <= walk_desc[DESC_DUE_LSB + 4 +: 5];
        KIND_COARSE: walk_index <= walk_desc[DESC_DUE_LSB + 8 +: 5];
        default: walk_index <= park_index;
      endcase
    end
  end

  // Drainer of the due-now lists and fine bins F and F+1, on two chains. Each chain records the list of its
  // read, so a read of bin F+1 that is in flight when the pointer moves pops the same list, then bin F. The
  // top holds up to three drained cells for the near queue. Its take comes back a cycle late, so the count
  // here still includes the cell taken in the cycle before, and the cells held are one fewer then.
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_busy <= '0;
      now_input <= 1'b0;
      hold_count <= '0;
      hold_take_last <= 1'b0;
    end else begin
      for (int chain = 0; chain < 2; chain++) begin
        if (grant_drain & (req_chain == 1'(chain))) begin
          chain_busy[chain] <= 1'b1;
        end else if (chain_pop[chain]) begin
          chain_busy[chain] <= 1'b0;
        end
      end
      if (drain_swap) begin
        now_input <= ~now_input;
      end
      hold_count <= hold_count + 2'(drain_pop) - 2'(hold_take_last);
      hold_take_last <= hold_take;
    end
  end

  assign held = hold_count - 2'(hold_take_last);

  // the top takes only a cell that it holds
  hold_take_held: assert property (@(posedge clk) disable iff (rst || !reset_seen) hold_take |-> held != 2'd0);

  // a rescue is asked for again only after the grant of the last one
  rescue_once: assert property (@(posedge clk) disable iff (rst || !reset_seen) rescue_req |-> !rescue_pending);

  always_ff @(posedge clk) begin
    for (int chain = 0; chain < 2; chain++) begin
      if (grant_drain & (req_chain == 1'(chain))) begin
        chain_now[chain] <= req_now;
        chain_bin[chain] <= req_bin;
      end
    end
  end


  // The store insert updates its list one cycle late, which keeps the insert rule off the head registers.
  // In that cycle the walker does not write, and neither the due-now swap before it nor a pointer move
  // can hand the list to an engine.
  logic [1:0]       store_kind;
  logic [4:0]       store_fine_index;
  logic [4:0]       store_coarse_index;
  logic [4:0]       store_park_index;
  logic [ROW_W-1:0] store_row;
  logic             store_list;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_pending <= 1'b0;
    end else begin
      store_pending <= ins_push;
    end
  end

  always_ff @(posedge clk) begin
    store_kind <= ins_kind;
    store_fine_index <= ins_fine_index;
    store_coarse_index <= ins_coarse_index;
    store_park_index <= park_index;
    store_row <= ins_row;
    store_list <= now_input;
  end

  // list tails and link fixups
  logic [ROW_W-1:0] fine_tail [32];
  logic [ROW_W-1:0] now_tail [2];
  logic             fix_enqueue;
  logic [5:0]       store_list_id;
  logic [ROW_W-1:0] store_old_tail;
  logic             fix_response;

  assign fix_enqueue = store_pending & store_append;
  assign store_list_id = (store_kind == KIND_NOW) ? {5'b10000, store_list} : {1'b0, store_fine_index};
  assign store_old_tail = (store_kind == KIND_NOW) ? now_tail[store_list] : fine_tail[store_fine_index];
  assign fix_response = resp_valid & (resp_tag == TAG_FIX);

  always_ff @(posedge clk) begin
    if (rst) begin
      fix_valid <= '0;
      fix_head <= 1'b0;
      fix_tail <= 1'b0;
      fix_state <= FIX_IDLE;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (fix_enqueue & (fix_tail == 1'(k))) begin
          fix_valid[k] <= 1'b1;
        end else if (grant_fix_write & (fix_head == 1'(k))) begin
          fix_valid[k] <= 1'b0;
        end
      end
      if (fix_enqueue) begin
        fix_tail <= ~fix_tail;
      end
      if (grant_fix_write) begin
        fix_head <= ~fix_head;
      end
      case (fix_state)
        FIX_IDLE: begin
          if (grant_fix_read) begin
            fix_state <= FIX_WAIT;
          end
        end
        FIX_WAIT: begin
          if (fix_response) begin
            fix_state <= FIX_WRITE;
          end
        end
        default: begin
          if (grant_fix_write) begin
            fix_state <= FIX_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (fix_enqueue & (fix_tail == 1'(k))) begin
        fix_list[k] <= store_list_id;
        fix_tail_row[k] <= store_old_tail;
        fix_new_row[k] <= store_row;
      end
    end
    if (fix_response) begin
      fix_word <= drsp_data[DESC_W-1:9];
    end
  end

  // list heads
  logic walk_push;

  assign walk_push = grant_walk_write;

  // only the valid bit of a head is reset
  for (genvar bin = 0; bin < 32; bin++) begin : g_bin
    logic coarse_store;
    logic coarse_walk;
    logic coarse_pop;
    logic fine_store;
    logic fine_walk;
    logic fine_pop;

    assign coarse_store = store_pending & (((store_kind == KIND_COARSE) & (store_coarse_index == bin)) | ((store_kind == KIND_PARK) & (store_park_index == bin)));
    assign coarse_walk = walk_push & walk_kind[1] & (walk_index == bin);
    assign coarse_pop = walk_pop & (coarse_index == bin);
    logic fine_append;

    assign fine_store = store_pending & ~store_append & (store_kind == KIND_FINE) & (store_fine_index == bin);
    assign fine_append = store_pending & store_append & (store_kind == KIND_FINE) & (store_fine_index == bin);
    assign fine_walk = walk_push & (walk_kind == KIND_FINE) & (walk_index == bin);
    assign fine_pop = (chain_pop[0] & ~chain_now[0] & (chain_bin[0] == bin)) |
                      (chain_pop[1] & ~chain_now[1] & (chain_bin[1] == bin));

    always_ff @(posedge clk) begin
      if (rst) begin
        coarse_valid[bin] <= 1'b0;
      end else if (coarse_pop) begin
        coarse_valid[bin] <= resp_link_head[8];
      end else if (coarse_store | coarse_walk) begin
        coarse_valid[bin] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (coarse_pop) begin
        coarse_row[bin] <= resp_link_head[7:0];
      end else if (coarse_store) begin
        coarse_row[bin] <= store_row;
      end else if (coarse_walk) begin
        coarse_row[bin] <= walk_row;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        fine_valid[bin] <= 1'b0;
      end else if (fine_pop) begin
        fine_valid[bin] <= resp_link_head[8];
      end else if (fine_store | fine_walk) begin
        fine_valid[bin] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (fine_pop) begin
        fine_row[bin] <= resp_link_head[7:0];
      end else if (fine_store) begin
        fine_row[bin] <= store_row;
      end else if (fine_walk) begin
        fine_row[bin] <= walk_row;
      end
    end

    // the tail follows every append and every push onto an empty list
    always_ff @(posedge clk) begin
      if (fine_append | (fine_store & ~fine_valid[bin])) begin
        fine_tail[bin] <= store_row;
      end else if (fine_walk & ~fine_valid[bin]) begin
        fine_tail[bin] <= walk_row;
      end
    end
  end

  for (genvar list = 0; list < 2; list++) begin : g_now
    logic now_store;
    logic now_walk;
    logic now_pop;

    logic now_append;

    assign now_store = store_pending & ~store_append & (store_kind == KIND_NOW) & (store_list == list);
    assign now_append = store_pending & store_append & (store_kind == KIND_NOW) & (store_list == list);
    assign now_walk = walk_push & (walk_kind == KIND_NOW) & (now_input == list);
    assign now_pop = ((chain_pop[0] & chain_now[0]) | (chain_pop[1] & chain_now[1])) & (now_input != list);

    always_ff @(posedge clk) begin
      if (rst) begin
        now_valid[list] <= 1'b0;
      end else if (now_pop) begin
        now_valid[list] <= resp_link_head[8];
      end else if (now_store | now_walk) begin
        now_valid[list] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (now_pop) begin
        now_row[list] <= resp_link_head[7:0];
      end else if (now_store) begin
        now_row[list] <= store_row;
      end else if (now_walk) begin
        now_row[list] <= walk_row;
      end
    end

    always_ff @(posedge clk) begin
      if (now_append | (now_store & ~now_valid[list])) begin
        now_tail[list] <= store_row;
      end else if (now_walk & ~now_valid[list]) begin
        now_tail[list] <= walk_row;
      end
    end
  end

  // Pointer conditions: a bin that holds cells, or a walker about to write into the bin after the pointer,
  // keeps the pointer. A pop makes the walker choose its target in the next cycle, against the pointers of
  // that cycle. The conditions are registered for the pointer values of this cycle, and the top moves a pointer
  // at most every other cycle, so a move is always judged on the bin that is still under the pointer.
  logic fine_busy;
  logic coarse_busy;
  logic fine_block;
  logic coarse_block;

  assign fine_busy = fine_list_valid;
  assign coarse_busy = walk_list_valid;
  assign fine_block = (walk_state == WALK_WRITE) & (walk_kind == KIND_FINE) & (walk_index == fine_index + 5'd2);
  assign coarse_block = walk_pop | (walk_state == WALK_TARGET) | ((walk_state == WALK_WRITE) & walk_kind[1] & (walk_index == coarse_index + 5'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      fine_hold <= 1'b0;
      coarse_hold <= 1'b0;
    end else begin
      fine_hold <= fine_busy | fine_block;
      coarse_hold <= coarse_busy | coarse_block;
    end
  end

endmodule
