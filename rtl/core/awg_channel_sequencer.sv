// Channel sequencer

module awg_channel_sequencer
  import awg_pkg::*;
  import awg_channel_pkg::*;
#(
  parameter int TriggerConditions = 2
) (
  input  logic                          clk,
  input  logic                          clock_enable,
  input  logic                          rst_n,

  input  logic                          run,
  input  logic                          stop,
  input  logic [TriggerConditions-1:0]  trigger,

  output logic                          table_read,
  output logic [EntryBits-1:0]          table_address,
  input  table_entry_t                  table_entry,
  input  logic                          table_uncorrectable,

  output logic                          history_a_read,
  output logic [HistoryAddressBits-1:0] history_a_address,
  input  logic [CodeBits-1:0]           history_a_codeword,
  output logic                          history_b_read,
  output logic [HistoryAddressBits-1:0] history_b_address,
  input  logic [CodeBits-1:0]           history_b_codeword,

  output logic                          wave_read,
  output logic [WaveAddressBits-1:0]    wave_address,

  output word_control_t                 funnel_control,
  output head_t                         funnel_head,

  output logic                          armed,
  output logic                          engaged,
  output logic                          playing
);

  typedef enum logic [1:0] {
    StateIdle,
    StateArming,
    StateArmed,
    StatePlaying
  } run_state_t;

  // Slots of the refill engine
  typedef enum logic [1:0] {
    SlotSuccessor,
    SlotCurrentTarget,
    SlotSuccessorTarget
  } table_slot_t;

  typedef enum logic [1:0] {
    SlotSequentialHead,
    SlotCurrentTargetHead,
    SlotSuccessorTargetHead
  } head_slot_t;

  // RUN starts from a stand-in entry in its last pass whose successor is entry 0
  function automatic descriptor_t start_descriptor();
    descriptor_t result;

    result = '0;
    result.passes = PassBits'(1);
    result.single_pass = 1'b1;
    return result;
  endfunction

  run_state_t run_state;

  // Held descriptors
  descriptor_t current;
  descriptor_t successor;
  descriptor_t current_target;
  descriptor_t successor_target;
  logic successor_valid;
  logic current_target_valid;
  logic successor_target_valid;

  // Decoded head buffers
  head_t sequential_head;
  head_t current_target_head;
  head_t successor_target_head;
  logic sequential_head_valid;
  logic current_target_head_valid;
  logic successor_target_head_valid;

  // Position in the current pass
  logic [WordCountBits-1:0] words_left;
  logic [1:0] residue;
  logic at_boundary;
  logic [1:0] offset;
  logic [PassBits-1:0] passes_left;
  logic last_pass;
  logic branch_pending;
  logic pending_condition;
  logic [WaveAddressBits-1:0] next_word;

  function automatic logic has_mode(trigger_mode_t mode_0, trigger_mode_t mode_1);
    return mode_0 != ModeNone || (TriggerConditions > 1 && mode_1 != ModeNone);
  endfunction

  // Match each condition against its own mode of the current entry
  logic jump_hit;
  logic branch_hit;
  logic jump_condition;
  logic branch_condition;
  logic start_condition;

  always_comb begin
    jump_hit = trigger[0] && current.mode_0 == ModeJump;
    branch_hit = trigger[0] && current.mode_0 == ModeBranchAtEnd;
    jump_condition = 1'b0;
    branch_condition = 1'b0;
    start_condition = 1'b0;
    // Name condition 1 only when condition 0 has no part in the hit
    if (TriggerConditions > 1) begin
      jump_condition = !jump_hit;
      branch_condition = !branch_hit;
      start_condition = !trigger[0];
      jump_hit = jump_hit || (trigger[TriggerConditions-1] && current.mode_1 == ModeJump);
      branch_hit = branch_hit || (trigger[TriggerConditions-1] && current.mode_1 == ModeBranchAtEnd);
    end
  end

  // Decide the word four cycles ahead of the funnel output
  logic in_pass;
  logic start;
  logic jump;
  logic stop_cut;
  logic boundary;
  logic normal;
  logic branch_now;
  logic loop_pass;
  logic take_successor;
  logic take_target;
  logic end_sequence;
  logic set_pending;
  logic table_fault;
  logic enter;
  logic last_pass_next;
  logic [1:0] split;
  logic [2:0] residue_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t chosen;
  /* verilator lint_on UNUSEDSIGNAL */
  word_control_t decision;

  always_comb begin
    in_pass = run_state == StatePlaying && !stop;
    start = run_state == StateArmed && |trigger && !stop;
    stop_cut = run_state == StatePlaying && stop;
    jump = in_pass && jump_hit;
    boundary = in_pass && !jump_hit && at_boundary;
    normal = in_pass && !jump_hit && !at_boundary;
    branch_now = boundary && branch_hit && !branch_pending;
    loop_pass = boundary && !branch_now && !branch_pending && !last_pass;
    take_successor = start || (boundary && !branch_now
                               && (branch_pending || (last_pass && current.successor != EndOfSequence)));
    take_target = jump || branch_now;
    end_sequence = boundary && !branch_now && !branch_pending && last_pass
                   && current.successor == EndOfSequence;
    set_pending = normal && branch_hit && !branch_pending;
    table_fault = (take_successor && successor.bad) || (take_target && current_target.bad);
    enter = (take_successor || take_target || loop_pass) && !table_fault;

    if (take_target) chosen = current_target;
    else if (take_successor) chosen = successor;
    else chosen = current;

    // A cut starts the new entry at lane 0
    split = boundary ? residue : 2'd0;
    residue_sum = {1'b0, chosen.residue} + {1'b0, split};
    last_pass_next = loop_pass ? passes_left == PassBits'(2) : chosen.single_pass;

    decision = '0;
    decision.tail_lanes = normal ? 3'd4 : {1'b0, split};
    decision.offset = offset;
    decision.read = normal || (boundary && residue > offset);
    decision.head = enter;
    decision.head_from_target = take_target;
    decision.boundary = start || jump || boundary || stop_cut;
    decision.table_error = table_fault;

    // Name the entry that starts, or the one that ended, and the condition of a start, jump or branch
    if (stop_cut) begin
      decision.code = EventStop;
      decision.entry = current.index;
    end else if (table_fault) begin
      decision.code = EventTableError;
      decision.entry = chosen.index;
    end else if (start) begin
      decision.code = EventStart;
      decision.entry = chosen.index;
      decision.condition = start_condition;
    end else if (jump) begin
      decision.code = EventJump;
      decision.entry = chosen.index;
      decision.condition = jump_condition;
    end else if (branch_now) begin
      decision.code = EventBranch;
      decision.entry = chosen.index;
      decision.condition = branch_condition;
    end else if (take_successor && branch_pending) begin
      decision.code = EventBranch;
      decision.entry = chosen.index;
      decision.condition = pending_condition;
    end else if (take_successor) begin
      decision.code = EventSuccessor;
      decision.entry = chosen.index;
    end else if (loop_pass) begin
      decision.code = EventLoop;
      decision.entry = current.index;
    end else begin
      decision.code = EventEnd;
      decision.entry = current.index;
    end
  end

  // Advance the run state
  logic ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= StateIdle;
    end else if (clock_enable) begin
      if (stop) run_state <= StateIdle;
      else if (run) run_state <= StateArming;
      else if (run_state == StateArming && ready) run_state <= StateArmed;
      else if (start) run_state <= StatePlaying;
      else if (end_sequence || table_fault) run_state <= StateIdle;
    end
  end

  // Track the position in the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_boundary <= 1'b0;
      last_pass <= 1'b0;
      branch_pending <= 1'b0;
      pending_condition <= 1'b0;
    end else if (clock_enable) begin
      if (run) begin
        at_boundary <= 1'b0;
        last_pass <= 1'b1;
        branch_pending <= 1'b0;
        pending_condition <= 1'b0;
      end else if (enter) begin
        at_boundary <= 1'b0;
        last_pass <= last_pass_next;
        branch_pending <= 1'b0;
        pending_condition <= 1'b0;
      end else if (normal) begin
        at_boundary <= words_left == WordCountBits'(1);
        if (set_pending) begin
          branch_pending <= 1'b1;
          pending_condition <= branch_condition;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (enter) begin
        words_left <= residue_sum[2] ? chosen.span_plus_one : chosen.span;
        residue <= residue_sum[1:0];
        offset <= split;
        next_word <= chosen.body_word;
        if (!loop_pass) passes_left <= chosen.passes;
        else if (passes_left != '0) passes_left <= passes_left - 1'b1;
      end else if (normal) begin
        words_left <= words_left - 1'b1;
        next_word <= next_word + 1'b1;
      end
    end
  end

  // Work out which slots still need a read
  logic kill;
  logic next_is_successor;
  logic [EntryBits-1:0] successor_index;
  logic [EntryBits-1:0] sequential_index;
  logic want_successor;
  logic want_current_target;
  logic want_successor_target;
  logic want_sequential_head;
  logic want_current_target_head;
  logic want_successor_target_head;
  logic [2:0] table_loading;
  logic [2:0] head_loading;
  logic refilling;

  assign kill = run || stop || start || jump || boundary || set_pending;
  assign refilling = run_state != StateIdle;
  assign next_is_successor = last_pass || branch_pending;
  assign successor_index = successor_valid ? successor.index : current.successor;
  assign sequential_index = next_is_successor ? successor_index : current.index;

  always_comb begin
    want_successor = !successor_valid && current.successor != EndOfSequence;
    want_current_target = !current_target_valid && has_mode(current.mode_0, current.mode_1);
    want_successor_target = !successor_target_valid && successor_valid && !successor.bad
                            && has_mode(successor.mode_0, successor.mode_1);
    want_sequential_head = !sequential_head_valid
                           && (!next_is_successor || successor_index != EndOfSequence);
    want_current_target_head = !current_target_head_valid && has_mode(current.mode_0, current.mode_1);
    want_successor_target_head = !successor_target_head_valid && successor_valid && !successor.bad
                                 && has_mode(successor.mode_0, successor.mode_1);
  end

  assign ready = !(want_successor || want_current_target || want_successor_target
                   || want_sequential_head || want_current_target_head
                   || want_successor_target_head);

  // Issue one table read at a time, successor first
  table_slot_t table_slot;
  logic table_issue_1;
  table_slot_t table_slot_1;
  logic [EntryBits-1:0] table_index_1;
  logic table_issue_2;
  table_slot_t table_slot_2;
  logic [EntryBits-1:0] table_index_2;
  table_entry_t table_entry_2;
  logic table_bad_2;
  descriptor_t loaded;

  always_comb begin
    table_read = 1'b0;
    table_slot = SlotSuccessor;
    table_address = successor_index;
    if (refilling && table_loading == '0) begin
      if (want_successor) begin
        table_read = 1'b1;
      end else if (want_current_target) begin
        table_read = 1'b1;
        table_slot = SlotCurrentTarget;
        table_address = current.jump_target;
      end else if (want_successor_target) begin
        table_read = 1'b1;
        table_slot = SlotSuccessorTarget;
        table_address = successor.jump_target;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_issue_1 <= 1'b0;
      table_issue_2 <= 1'b0;
    end else if (clock_enable) begin
      table_issue_1 <= table_read && !kill;
      table_issue_2 <= table_issue_1 && !kill;
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      table_slot_1 <= table_slot;
      table_index_1 <= table_address;
      table_slot_2 <= table_slot_1;
      table_index_2 <= table_index_1;
      table_entry_2 <= table_entry;
      table_bad_2 <= table_uncorrectable;
    end
  end

  assign loaded = make_descriptor(table_index_2, table_bad_2, table_entry_2);

  // Issue head reads on both history ports
  head_slot_t head_slot_a;
  head_slot_t head_slot_b;
  logic [EntryBits-1:0] head_index_a;
  logic [EntryBits-1:0] head_index_b;
  logic head_issue_a_1;
  logic head_issue_b_1;
  head_slot_t head_slot_a_1;
  head_slot_t head_slot_b_1;
  logic head_issue_a_2;
  logic head_issue_b_2;
  head_slot_t head_slot_a_2;
  head_slot_t head_slot_b_2;
  logic [2:0] head_requests;
  logic [EntryBits-1:0] head_index [3];

  always_comb begin
    head_requests[SlotSequentialHead] = want_sequential_head && !head_loading[SlotSequentialHead];
    head_requests[SlotCurrentTargetHead] = want_current_target_head
                                           && !head_loading[SlotCurrentTargetHead];
    head_requests[SlotSuccessorTargetHead] = want_successor_target_head
                                             && !head_loading[SlotSuccessorTargetHead];
    head_index[SlotSequentialHead] = sequential_index;
    head_index[SlotCurrentTargetHead] = current.jump_target;
    head_index[SlotSuccessorTargetHead] = successor.jump_target;
    if (!refilling) head_requests = '0;

    history_a_read = 1'b0;
    history_b_read = 1'b0;
    head_slot_a = SlotSequentialHead;
    head_slot_b = SlotSuccessorTargetHead;
    for (int slot = 2; slot >= 0; slot--) begin
      if (head_requests[slot]) begin
        history_b_read = history_a_read;
        head_slot_b = head_slot_a;
        history_a_read = 1'b1;
        head_slot_a = head_slot_t'(slot);
      end
    end
    head_index_a = head_index[head_slot_a];
    head_index_b = head_index[head_slot_b];
  end

  assign history_a_address = {head_index_a, 2'b00};
  assign history_b_address = {head_index_b, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_issue_a_1 <= 1'b0;
      head_issue_b_1 <= 1'b0;
      head_issue_a_2 <= 1'b0;
      head_issue_b_2 <= 1'b0;
    end else if (clock_enable) begin
      head_issue_a_1 <= history_a_read && !kill;
      head_issue_b_1 <= history_b_read && !kill;
      head_issue_a_2 <= head_issue_a_1 && !kill;
      head_issue_b_2 <= head_issue_b_1 && !kill;
    end
  end

  // Decode the head words as they arrive and register them before the buffer muxes
  head_t head_a;
  head_t head_b;
  head_t decoded_a;
  head_t decoded_b;

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      head_slot_a_1 <= head_slot_a;
      head_slot_b_1 <= head_slot_b;
      head_slot_a_2 <= head_slot_a_1;
      head_slot_b_2 <= head_slot_b_1;
      head_a <= decoded_a;
      head_b <= decoded_b;
    end
  end

  secded_decoder history_a_decoder (
    .codeword(history_a_codeword),
    .data(decoded_a.data),
    .corrected(decoded_a.corrected),
    .uncorrectable(decoded_a.uncorrectable)
  );

  secded_decoder history_b_decoder (
    .codeword(history_b_codeword),
    .data(decoded_b.data),
    .corrected(decoded_b.corrected),
    .uncorrectable(decoded_b.uncorrectable)
  );

  // Mark slots with a read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_loading <= '0;
      head_loading <= '0;
    end else if (clock_enable) begin
      if (kill) begin
        table_loading <= '0;
        head_loading <= '0;
      end else begin
        if (table_issue_2) table_loading <= '0;
        if (table_read) table_loading[table_slot] <= 1'b1;
        if (head_issue_a_2) head_loading[head_slot_a_2] <= 1'b0;
        if (head_issue_b_2) head_loading[head_slot_b_2] <= 1'b0;
        if (history_a_read) head_loading[head_slot_a] <= 1'b1;
        if (history_b_read) head_loading[head_slot_b] <= 1'b1;
      end
    end
  end

  // Update the held descriptors, moving them along at each transition
  logic successor_write;
  logic current_target_write;
  logic successor_target_write;

  assign successor_write = table_issue_2 && table_slot_2 == SlotSuccessor;
  assign current_target_write = table_issue_2 && table_slot_2 == SlotCurrentTarget;
  assign successor_target_write = table_issue_2 && table_slot_2 == SlotSuccessorTarget;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      successor_valid <= 1'b0;
      current_target_valid <= 1'b0;
      successor_target_valid <= 1'b0;
    end else if (clock_enable) begin
      if (run || take_target) begin
        successor_valid <= 1'b0;
        current_target_valid <= 1'b0;
        successor_target_valid <= 1'b0;
      end else if (take_successor) begin
        successor_valid <= 1'b0;
        current_target_valid <= successor_target_valid;
        successor_target_valid <= 1'b0;
      end else if (set_pending) begin
        successor_valid <= current_target_valid;
        successor_target_valid <= 1'b0;
      end else if (!kill) begin
        if (successor_write) successor_valid <= 1'b1;
        if (current_target_write) current_target_valid <= 1'b1;
        if (successor_target_write) successor_target_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (run) begin
        current <= start_descriptor();
      end else if (take_target) begin
        current <= current_target;
      end else if (take_successor) begin
        current <= successor;
        current_target <= successor_target;
      end else if (set_pending) begin
        successor <= current_target;
      end else if (!kill) begin
        if (successor_write) successor <= loaded;
        if (current_target_write) current_target <= loaded;
        if (successor_target_write) successor_target <= loaded;
      end
    end
  end

  // Update the head buffers the same way
  logic [2:0] head_write;
  head_t head_data [3];

  always_comb begin
    head_write = '0;
    for (int slot = 0; slot < 3; slot++) head_data[slot] = head_a;
    if (head_issue_a_2) head_write[head_slot_a_2] = 1'b1;
    if (head_issue_b_2) begin
      head_write[head_slot_b_2] = 1'b1;
      head_data[head_slot_b_2] = head_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequential_head_valid <= 1'b0;
      current_target_head_valid <= 1'b0;
      successor_target_head_valid <= 1'b0;
    end else if (clock_enable) begin
      if (run || take_target) begin
        sequential_head_valid <= 1'b0;
        current_target_head_valid <= 1'b0;
        successor_target_head_valid <= 1'b0;
      end else if (take_successor) begin
        sequential_head_valid <= 1'b0;
        current_target_head_valid <= successor_target_head_valid;
        successor_target_head_valid <= 1'b0;
      end else if (set_pending) begin
        sequential_head_valid <= current_target_head_valid;
        successor_target_head_valid <= 1'b0;
      end else if (loop_pass) begin
        if (last_pass_next) sequential_head_valid <= 1'b0;
      end else if (!kill) begin
        if (head_write[SlotSequentialHead]) sequential_head_valid <= 1'b1;
        if (head_write[SlotCurrentTargetHead]) current_target_head_valid <= 1'b1;
        if (head_write[SlotSuccessorTargetHead]) successor_target_head_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      if (take_successor) begin
        current_target_head <= successor_target_head;
      end else if (set_pending) begin
        sequential_head <= current_target_head;
      end else if (!kill) begin
        if (head_write[SlotSequentialHead]) sequential_head <= head_data[SlotSequentialHead];
        if (head_write[SlotCurrentTargetHead]) current_target_head <= head_data[SlotCurrentTargetHead];
        if (head_write[SlotSuccessorTargetHead]) successor_target_head <= head_data[SlotSuccessorTargetHead];
      end
    end
  end

  // Carry each word's control to the funnel
  word_control_t control_1;
  word_control_t control_2;
  logic [WaveAddressBits-1:0] read_word_1;
  head_t head_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_1 <= '0;
      control_2 <= '0;
      funnel_control <= '0;
    end else if (clock_enable) begin
      control_1 <= decision;
      control_2 <= control_1;
      funnel_control <= control_2;
    end
  end

  // Take the head word one cycle after the decision, before any refill can overwrite it
  always_ff @(posedge clk) begin
    if (clock_enable) begin
      read_word_1 <= next_word;
      head_2 <= control_1.head_from_target ? current_target_head : sequential_head;
      funnel_head <= head_2;
    end
  end

  assign wave_read = control_1.read;
  assign wave_address = read_word_1;

  // Report the state
  logic [2:0] words_in_flight;

  assign words_in_flight[0] = control_1.tail_lanes != '0 || control_1.head || control_1.boundary;
  assign words_in_flight[1] = control_2.tail_lanes != '0 || control_2.head || control_2.boundary;
  assign words_in_flight[2] = funnel_control.tail_lanes != '0 || funnel_control.head
                              || funnel_control.boundary;

  assign armed = run_state == StateArmed;
  assign playing = run_state == StatePlaying || |words_in_flight;
  assign engaged = run_state != StateIdle || playing;

endmodule
