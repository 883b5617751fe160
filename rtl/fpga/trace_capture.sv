// Trace capture, core side

module trace_capture (
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic [3:0]           event_valid,
  input  logic [3:0][2:0]      event_code,
  input  logic [3:0][8:0]      event_entry,
  input  logic [3:0][1:0]      event_offset,
  input  logic [3:0][1:0]      event_ecc,
  input  logic [3:0]           event_condition,
  input  logic                 capture_enable,
  input  logic                 capture_start,
  input  logic                 hram_reset_seen,
  output logic                 record_valid,
  output logic [31:0]          record_data,
  input  logic                 record_ready,
  output logic [3:0][31:0]     dropped_count
);

  localparam int Channels = 4;
  localparam int TimestampBits = 41;
  localparam int LowBits = 12;
  localparam int UpperBits = TimestampBits - LowBits;
  localparam int FieldBits = 17;
  localparam int EventBits = FieldBits + TimestampBits;

  // The merge orders heads by their low timestamp bits, compared modulo
  // 2^OrderBits. No event waits in a queue for more than about 130 cycles,
  // because the writer never stalls and needs at most two cycles for each of
  // the 64 events that can be ahead of it, so any two heads differ by less
  // than 2^(OrderBits-1) = 512 cycles.
  localparam int OrderBits = 10;

  // Free-running timestamp
  logic [TimestampBits-1:0] timestamp;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) timestamp <= '0;
    else if (capture_start) timestamp <= '0;
    else timestamp <= timestamp + 1'b1;
  end

  // Event queues
  logic [Channels-1:0]                queue_accept;
  logic [Channels-1:0]                queue_write;
  logic [Channels-1:0]                queue_refused;
  logic [Channels-1:0]                queue_empty;
  logic [Channels-1:0]                queue_full;
  logic [Channels-1:0]                queue_pop;
  logic [Channels-1:0][4:0]           write_pointer;
  logic [Channels-1:0][4:0]           read_pointer;
  logic [Channels-1:0][EventBits-1:0] head;

  for (genvar c = 0; c < Channels; c++) begin : queue
    logic [EventBits-1:0] storage [16];

    assign queue_accept[c] = event_valid[c] && capture_enable && !capture_start;
    assign queue_empty[c] = write_pointer[c] == read_pointer[c];
    assign queue_full[c] = write_pointer[c] == (read_pointer[c] ^ 5'b10000);
    assign queue_write[c] = queue_accept[c] && !queue_full[c];
    assign queue_refused[c] = queue_accept[c] && queue_full[c];

    always_ff @(posedge clk_core) begin
      if (queue_write[c])
        storage[write_pointer[c][3:0]] <= {event_code[c], event_entry[c], event_offset[c], event_ecc[c],
                                           event_condition[c], timestamp};
    end

    assign head[c] = storage[read_pointer[c][3:0]];

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        write_pointer[c] <= '0;
        read_pointer[c] <= '0;
      end else if (capture_start) begin
        write_pointer[c] <= '0;
        read_pointer[c] <= '0;
      end else begin
        if (queue_write[c]) write_pointer[c] <= write_pointer[c] + 1'b1;
        if (queue_pop[c]) read_pointer[c] <= read_pointer[c] + 1'b1;
      end
    end
  end

  // Compare head ages pairwise
  // no_later[i][j] for i < j is set when head i is not younger than head j.
  logic [Channels-2:0][Channels-1:0] no_later;
  logic [Channels-1:0]               winner;

  for (genvar i = 0; i < Channels - 1; i++) begin : order_row
    for (genvar j = 0; j < Channels; j++) begin : order_column
      if (j > i) begin : compare
        logic [OrderBits-1:0] difference;
        assign difference = head[j][OrderBits-1:0] - head[i][OrderBits-1:0];
        assign no_later[i][j] = !difference[OrderBits-1];
      end else begin : lower
        assign no_later[i][j] = 1'b0;
      end
    end
  end

  // Pick the oldest head, lowest channel first
  for (genvar c = 0; c < Channels; c++) begin : pick_rule
    logic [Channels-1:0] beaten;
    for (genvar j = 0; j < Channels; j++) begin : against
      if (j > c) begin : later_channel
        assign beaten[j] = !queue_empty[j] && !no_later[c][j];
      end else if (j < c) begin : earlier_channel
        assign beaten[j] = !queue_empty[j] && no_later[j][c];
      end else begin : itself
        assign beaten[j] = 1'b0;
      end
    end
    assign winner[c] = !queue_empty[c] && !(|beaten);
  end

  logic [1:0]           merge_channel;
  logic [EventBits-1:0] merge_event;

  always_comb begin
    merge_channel = '0;
    merge_event = '0;
    for (int c = 0; c < Channels; c++) begin
      if (winner[c]) begin
        merge_channel = 2'(c);
        merge_event = merge_event | head[c];
      end
    end
  end

  // Event in the writer
  logic                     pick_valid;
  logic [1:0]               pick_channel;
  logic [FieldBits-1:0]     pick_fields;
  logic [TimestampBits-1:0] pick_timestamp;
  logic                     pick_done;
  logic                     pick_take;
  logic                     extension_sent;

  assign pick_take = (!pick_valid || pick_done) && !capture_start;
  assign queue_pop = pick_take ? winner : '0;

  // Offered record
  logic                 offer_attempt;
  logic                 offer_valid;
  logic [31:0]          offer_data;
  logic [1:0]           offer_channel;
  logic                 offer_extension;
  logic [UpperBits-1:0] offer_upper;

  assign record_valid = offer_valid;
  assign record_data = offer_data;

  // Judge the record on offer
  logic offer_stored;
  logic offer_dropped;
  logic extension_stored;
  logic boundary_stored;

  assign offer_stored = offer_valid && record_ready;
  assign offer_dropped = offer_attempt && !offer_stored;
  assign extension_stored = offer_stored && offer_extension;
  assign boundary_stored = offer_stored && !offer_extension;

  // Update the owed extensions
  // Every set wins over a clear in the same cycle.
  logic [Channels-1:0]                owe;
  logic [Channels-1:0]                owe_next;
  logic [Channels-1:0][UpperBits-1:0] last_upper;
  logic                               owe_all;

  assign owe_all = capture_start || hram_reset_seen || offer_dropped || |queue_refused;

  always_comb begin
    for (int c = 0; c < Channels; c++)
      owe_next[c] = owe_all || (owe[c] && !(extension_stored && offer_channel == 2'(c)));
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      owe <= '1;
      last_upper <= '0;
    end else begin
      owe <= owe_next;
      if (boundary_stored) last_upper[offer_channel] <= offer_upper;
    end
  end

  // Decide the extension for the picked event
  // The upper bits are compared against the record on offer when that is a
  // stored boundary of the same channel, because last_upper is updated only
  // at the end of this cycle.
  logic [UpperBits-1:0] pick_upper;
  logic                 upper_changed;
  logic                 extension_needed;

  assign pick_upper = pick_timestamp[TimestampBits-1:LowBits];
  assign upper_changed = (boundary_stored && offer_channel == pick_channel) ? pick_upper != offer_upper
                                                                          : pick_upper != last_upper[pick_channel];
  assign extension_needed = owe_next[pick_channel] || upper_changed;
  assign pick_done = pick_valid && (extension_sent || !extension_needed);

  // Build the two record formats
  logic [31:0] extension_word;
  logic [31:0] boundary_word;

  assign extension_word = {1'b1, pick_channel, pick_upper};
  assign boundary_word = {1'b0, pick_channel, pick_fields, pick_timestamp[LowBits-1:0]};

  // Load the pick register from the merge
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pick_valid <= 1'b0;
      pick_channel <= '0;
      pick_fields <= '0;
      pick_timestamp <= '0;
    end else if (capture_start) begin
      pick_valid <= 1'b0;
    end else if (pick_take) begin
      pick_valid <= |winner;
      pick_channel <= merge_channel;
      pick_fields <= merge_event[EventBits-1:TimestampBits];
      pick_timestamp <= merge_event[TimestampBits-1:0];
    end
  end

  // Offer the extension, then the boundary record
  // A boundary whose extension is dropped is still an attempt, so it is
  // counted, but record_valid stays low.
  // At capture_start a boundary already announced by its extension is still
  // offered, and everything not yet offered is discarded.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offer_attempt <= 1'b0;
      offer_valid <= 1'b0;
      offer_data <= '0;
      offer_channel <= '0;
      offer_extension <= 1'b0;
      offer_upper <= '0;
      extension_sent <= 1'b0;
    end else begin
      offer_attempt <= 1'b0;
      offer_valid <= 1'b0;

      if (pick_valid && extension_sent) begin
        offer_attempt <= 1'b1;
        offer_valid <= offer_stored;
        offer_data <= boundary_word;
        offer_extension <= 1'b0;
        extension_sent <= 1'b0;
      end else if (pick_valid && !capture_start) begin
        offer_attempt <= 1'b1;
        offer_valid <= 1'b1;
        offer_data <= extension_needed ? extension_word : boundary_word;
        offer_channel <= pick_channel;
        offer_extension <= extension_needed;
        offer_upper <= pick_upper;
        extension_sent <= extension_needed;
      end
    end
  end

  // Count dropped records
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped_count <= '0;
    end else begin
      for (int c = 0; c < Channels; c++) begin
        dropped_count[c] <= dropped_count[c] + 32'(offer_dropped && offer_channel == 2'(c))
                                             + 32'(queue_refused[c]);
      end
    end
  end

endmodule
