module vp_update #(
    parameter int WINDOW_DEPTH = 8
) (
    input  logic                      clk,
    input  logic                      scan_en,
    input  logic                      reset,
    input  logic                      ready_stage,
    input  logic                      sweep_active,
    input  logic [7:0]                sweep_address,
    input  logic                      macro_free,

    input  logic                      rt_valid,
    output logic                      rt_ready,
    input  logic                      rt_config,
    input  logic [7:0]                rt_block_id,
    input  logic [47:0]               rt_addr,
    input  logic [7:0]                rt_slot_mask,
    input  logic [3:0]                rt_history,
    input  logic [511:0]              rt_value,

    input  logic [511:0]              read_last_value,
    input  logic [127:0]              read_base_stride,
    input  logic [31:0]               read_base_confidence,
    input  logic [511:0]              read_tagged,
    output logic                      update_read,
    output logic                      update_write,
    output logic [39:0]               update_index,
    output logic [511:0]              update_last_value,
    output logic [127:0]              update_base_stride,
    output logic [31:0]               update_base_confidence,
    output logic [511:0]              update_tagged,
    output logic [3:0]                update_write_tag,

    output logic                      predict_enable,
    output logic [4:0]                table_disable,
    output logic [2:0]                base_threshold,
    output logic [1:0]                tagged_threshold,

    input  logic [WINDOW_DEPTH-1:0]   window_valid,
    input  logic [8*WINDOW_DEPTH-1:0] window_block_id,
    input  logic [WINDOW_DEPTH-1:0]   window_write_onehot,
    output logic [WINDOW_DEPTH-1:0]   window_retire_clear,

    input  logic [7:0]                lookup_base_index,
    output logic [7:0]                lookup_stale
);

    typedef struct packed {
        logic [511:0] value;
        logic [7:0]   mask;
        logic [55:0]  tagged_tag;
        logic [31:0]  tagged_index;
        logic [7:0]   base_tag;
        logic [7:0]   base_index;
    } queue_entry_t;

    // retire port
    logic         accept_valid;
    logic         accept_config;
    logic [7:0]   accept_block_id;
    logic [47:0]  accept_address;
    logic [7:0]   accept_mask;
    logic [3:0]   accept_history;
    logic [511:0] accept_value;
    logic         port_clk;

    vp_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (rt_valid & rt_ready),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge clk) begin
        accept_valid <= rt_valid & rt_ready;
    end

    always_ff @(posedge port_clk) begin
        accept_config <= rt_config;
        accept_block_id <= rt_block_id;
        accept_address <= rt_addr;
        accept_mask <= rt_slot_mask;
        accept_history <= rt_history;
        accept_value <= rt_value;
    end

    // retire ready
    always_ff @(posedge clk) begin
        rt_ready <= ready_stage & !reset & (!sweep_active | (&sweep_address));
    end

    logic accept_update;
    logic accept_setting;

    assign accept_update = accept_valid & !accept_config;
    assign accept_setting = accept_valid & accept_config;

    // configuration
    logic config_clk;

    vp_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (accept_setting | reset),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (reset) begin
            predict_enable <= 1'b1;
            table_disable <= '0;
            base_threshold <= 3'd7;
            tagged_threshold <= 2'd3;
        end else begin
            predict_enable <= accept_value[0];
            table_disable <= accept_value[5:1];
            base_threshold <= accept_value[10:8];
            tagged_threshold <= accept_value[13:12];
        end
    end

    // retired history
    logic [63:0] retired_history;
    logic        history_clk;

    vp_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (accept_update | reset),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
        if (reset) begin
            retired_history <= '0;
        end else begin
            retired_history <= {retired_history[59:0], accept_history};
        end
    end

    logic [7:0]  hash_base_index;
    logic [7:0]  hash_base_tag;
    logic [31:0] hash_tagged_index;
    logic [55:0] hash_tagged_tag;

    vp_hash u_hash (
        .address      (accept_address),
        .history      (retired_history),
        .base_index   (hash_base_index),
        .base_tag     (hash_base_tag),
        .tagged_index (hash_tagged_index),
        .tagged_tag   (hash_tagged_tag)
    );

    // window entries of the accepted block
    logic [WINDOW_DEPTH-1:0] accept_record;

    for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_record
        assign accept_record[entry] = window_valid[entry] & (window_block_id[8*entry +: 8] == accept_block_id) & !window_write_onehot[entry];
    end

    // update queue
    // The packet in process is always in the head register, so the macro indices and the
    // subtractors take it straight from flip-flops. A second packet moves up when the head leaves.
    logic [1:0]   queue_count;
    logic         enqueue;
    logic         drop;
    logic         dequeue;
    logic         head_load;
    logic         second_load;
    queue_entry_t incoming;
    queue_entry_t head;
    queue_entry_t second;
    logic         head_clk;
    logic         second_clk;

    assign enqueue = accept_update & !queue_count[1];
    assign drop = accept_update & queue_count[1];
    assign dequeue = update_write;
    assign head_load = (enqueue & ((queue_count == 2'd0) | dequeue)) | (dequeue & queue_count[1]);
    assign second_load = enqueue & queue_count[0] & !dequeue;

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + {1'b0, enqueue} - {1'b0, dequeue};
        end
    end

    assign incoming.value = accept_value;
    assign incoming.mask = accept_mask;
    assign incoming.tagged_tag = hash_tagged_tag;
    assign incoming.tagged_index = hash_tagged_index;
    assign incoming.base_tag = hash_base_tag;
    assign incoming.base_index = hash_base_index;

    vp_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    vp_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_load),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= queue_count[1] ? second : incoming;
    end

    always_ff @(posedge second_clk) begin
        second <= incoming;
    end

    // An entry leaves the record when the window writes it again, so that an update never
    // invalidates a younger block.
    logic [WINDOW_DEPTH-1:0] head_record;
    logic [WINDOW_DEPTH-1:0] second_record;
    logic                    record_clk;

    vp_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (head_load | second_load | (|window_write_onehot)),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        if (head_load) begin
            head_record <= queue_count[1] ? second_record & ~window_write_onehot : accept_record;
        end else begin
            head_record <= head_record & ~window_write_onehot;
        end

        if (second_load) begin
            second_record <= accept_record;
        end else begin
            second_record <= second_record & ~window_write_onehot;
        end
    end

    // The stale bits of an accepted packet are taken or set one edge after its accept cycle, from
    // registered I0 and mask, to keep the hash off the stale bit paths. Lookups read the bits with
    // the pending operation merged in, and compute 2 reads them at least three edges later, so the
    // ports see no difference.
    logic       stale_pending;
    logic       stale_set;
    logic       stale_in_second;
    logic [7:0] stale_index;
    logic [7:0] stale_mask;
    logic       pending_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            stale_pending <= 1'b0;
        end else begin
            stale_pending <= accept_update;
        end
    end

    vp_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (accept_update),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        stale_set <= drop;
        stale_in_second <= second_load;
        stale_index <= hash_base_index;
        stale_mask <= accept_mask;
    end

    // stale bit operations
    // A base miss marks the slots outside its mask at its write edge, because they keep the last
    // values of the block that owned the entry. It wins over a pending take of that edge. Both
    // operations and both reads use one-hot entry selects against shared bit vectors, because the
    // indexed and compared forms synthesize to 2,000 to 3,500 more cells each.
    logic       miss_set;
    logic [7:0] pending_clear;
    logic [7:0] pending_raise;
    logic [7:0] miss_raise;
    logic [7:0] pending_entry;
    logic [7:0] miss_entry;

    assign pending_clear = stale_set ? 8'd0 : stale_mask;
    assign pending_raise = stale_set ? stale_mask : 8'd0;
    assign miss_raise = ~head.mask;
    assign pending_entry = 8'(stale_pending) << stale_index[2:0];
    assign miss_entry = 8'(miss_set) << head.base_index[2:0];

    // stale bits, one per slot of every base entry
    logic [7:0] stale [256];
    logic [7:0] stale_taken_full;

    always_comb begin
        stale_taken_full = '0;
        for (int group = 0; group < 32; group++) begin
            for (int entry = 0; entry < 8; entry++) begin
                if (stale_index[7:3] == 5'(group) && pending_entry[entry]) begin
                    stale_taken_full = stale_taken_full | stale[8*group + entry];
                end
            end
        end
    end

    for (genvar group = 0; group < 32; group++) begin : g_stale
        logic            stale_clk;
        logic            pending_here;
        logic            miss_here;
        logic [7:0]      pending_select;
        logic [7:0]      miss_select;
        logic [7:0][7:0] stale_group;

        assign pending_here = stale_pending & (stale_index[7:3] == 5'(group));
        assign miss_here = miss_set & (head.base_index[7:3] == 5'(group));
        assign pending_select = pending_entry & {8{stale_index[7:3] == 5'(group)}};
        assign miss_select = miss_entry & {8{head.base_index[7:3] == 5'(group)}};

        vp_clock_gate u_stale_gate (
            .clk         (clk),
            .enable      (reset | pending_here | miss_here),
            .test_enable (scan_en),
            .gated_clk   (stale_clk)
        );

        always_ff @(posedge stale_clk) begin
            for (int entry = 0; entry < 8; entry++) begin
                if (reset) begin
                    stale_group[entry] <= '0;
                end else begin
                    stale_group[entry] <= (stale_group[entry] & ~({8{pending_select[entry]}} & pending_clear)) | ({8{pending_select[entry]}} & pending_raise) | ({8{miss_select[entry]}} & miss_raise);
                end
            end
        end

        for (genvar entry = 0; entry < 8; entry++) begin : g_entry
            assign stale[8*group + entry] = stale_group[entry];
        end
    end

    // lookup read, with the operation of a packet accepted one edge earlier
    logic [255:0] lookup_select;
    logic [7:0]   lookup_stored;
    logic         lookup_pending;

    assign lookup_select = 256'(1) << lookup_base_index;

    always_comb begin
        lookup_stored = '0;
        for (int entry = 0; entry < 256; entry++) begin
            lookup_stored = lookup_stored | ({8{lookup_select[entry]}} & stale[entry]);
        end
    end

    assign lookup_pending = stale_pending & (stale_index == lookup_base_index);

    // Packets of this index that are accepted but not written also mark their slots. A take has
    // cleared their stale bits, or a drop has not set them yet, while the entry still holds the last
    // values from before them.
    logic       accept_unwritten;
    logic       head_unwritten;
    logic       second_unwritten;
    logic [7:0] lookup_unwritten;

    assign accept_unwritten = accept_update & (hash_base_index == lookup_base_index);
    assign head_unwritten = (queue_count != 2'd0) & (head.base_index == lookup_base_index);
    assign second_unwritten = queue_count[1] & (second.base_index == lookup_base_index);
    assign lookup_unwritten = ({8{accept_unwritten}} & accept_mask) | ({8{head_unwritten}} & head.mask) | ({8{second_unwritten}} & second.mask);

    assign lookup_stale = (lookup_stored & ~({8{lookup_pending}} & pending_clear)) | ({8{lookup_pending}} & pending_raise) | lookup_unwritten;

    // stale fields of the queue entries
    // The packet cannot leave the head before its operation, but it can move up from second.
    logic [7:0] stale_taken;
    logic       stale_take;
    logic       head_take;
    logic       second_take;
    logic [7:0] head_stale;
    logic [7:0] second_stale;
    logic       queue_stale_clk;

    assign stale_taken = stale_taken_full & stale_mask;
    assign stale_take = stale_pending & !stale_set;
    assign head_take = stale_take & (!stale_in_second | dequeue);
    assign second_take = stale_take & stale_in_second & !dequeue;

    vp_clock_gate u_queue_stale_gate (
        .clk         (clk),
        .enable      (stale_take | (head_load & queue_count[1])),
        .test_enable (scan_en),
        .gated_clk   (queue_stale_clk)
    );

    always_ff @(posedge queue_stale_clk) begin
        if (head_take) begin
            head_stale <= stale_taken;
        end else if (head_load) begin
            head_stale <= second_stale;
        end

        if (second_take) begin
            second_stale <= stale_taken;
        end
    end

    // engine
    logic compute1;
    logic compute2;
    logic write_pending;

    assign update_read = !(compute1 | compute2 | write_pending) & (queue_count != 2'd0) & macro_free;
    assign update_write = write_pending & macro_free;
    assign update_index = {head.tagged_index, head.base_index};

    always_ff @(posedge clk) begin
        if (reset) begin
            compute1 <= 1'b0;
            compute2 <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            compute1 <= update_read;
            compute2 <= compute1;
            write_pending <= compute2 | (write_pending & !macro_free);
        end
    end

    assign window_retire_clear = (accept_record & {WINDOW_DEPTH{drop}}) | (head_record & {WINDOW_DEPTH{update_write}});

    // differences and tag compares
    logic [7:0][63:0] difference;
    logic [7:0][63:0] new_last_next;
    logic [7:0][15:0] difference_low_next;
    logic [7:0]       fits_base_next;
    logic [7:0]       fits_tagged_next;
    logic [3:0]       tag_hit_next;

    for (genvar slot = 0; slot < 8; slot++) begin : g_difference
        logic [63:0] actual;
        logic [63:0] inverted_last;
        logic [63:12] propagate;
        logic [63:12] ones_continue;
        logic [63:12] zeros_continue;

        assign actual = head.value[64*slot +: 64];
        assign inverted_last = ~read_last_value[64*slot +: 64];

        vp_add64 u_subtract (
            .augend   (actual),
            .addend   (inverted_last),
            .carry_in (1'b1),
            .sum      (difference[slot])
        );

        // A difference fits n bits when its bits 63..n-1 are equal. Given sum bit i-1, bit i
        // follows from the operands alone (carry in is generate i-1 after a one, and the OR of
        // the operand bits i-1 after a zero), so only sum bit n-1 waits for the carry tree.
        assign propagate = actual[63:12] ^ inverted_last[63:12];
        assign ones_continue = propagate ^ (actual[62:11] & inverted_last[62:11]);
        assign zeros_continue = ~(propagate ^ (actual[62:11] | inverted_last[62:11]));
        assign fits_base_next[slot] = difference[slot][15] ? &ones_continue[63:16] : &zeros_continue[63:16];
        assign fits_tagged_next[slot] = difference[slot][11] ? &ones_continue[63:12] : &zeros_continue[63:12];
        assign new_last_next[slot] = head.mask[slot] ? actual : read_last_value[64*slot +: 64];
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_difference_low
        assign difference_low_next[slot] = difference[slot][15:0];
    end

    for (genvar table_number = 0; table_number < 4; table_number++) begin : g_tag_hit
        assign tag_hit_next[table_number] = read_tagged[128*table_number +: 14] == head.tagged_tag[14*table_number +: 14];
    end

    logic [7:0][15:0] difference_low;
    logic [7:0]       fits_base;
    logic [7:0]       fits_tagged;
    logic             base_hit;
    logic [3:0]       tag_hit;
    logic             compute1_clk;

    vp_clock_gate u_compute1_gate (
        .clk         (clk),
        .enable      (compute1),
        .test_enable (scan_en),
        .gated_clk   (compute1_clk)
    );

    always_ff @(posedge compute1_clk) begin
        difference_low <= difference_low_next;
        fits_base <= fits_base_next;
        fits_tagged <= fits_tagged_next;
        base_hit <= read_base_confidence[31:24] == head.base_tag;
        tag_hit <= tag_hit_next;
        update_last_value <= new_last_next;
    end

    // base entry training
    logic [7:0]       training_mask;
    logic             train;
    logic [7:0]       base_correct;
    logic [127:0]     stride_next;
    logic [23:0]      slot_confidence_next;
    logic [31:0]      confidence_next;

    assign miss_set = update_write & !base_hit;
    assign training_mask = head.mask & ~head_stale;
    assign train = base_hit & (|training_mask);

    for (genvar slot = 0; slot < 8; slot++) begin : g_base
        logic [15:0] stride;
        logic [2:0]  confidence;
        logic [15:0] trained_stride;
        logic [2:0]  trained_confidence;

        assign stride = update_base_stride[16*slot +: 16];
        assign confidence = update_base_confidence[3*slot +: 3];
        assign base_correct[slot] = fits_base[slot] & (difference_low[slot] == stride);
        assign trained_stride = base_correct[slot] ? stride : fits_base[slot] ? difference_low[slot] : 16'd0;
        assign trained_confidence = !base_correct[slot] ? 3'd0 : (&confidence) ? confidence : confidence + 3'd1;

        always_comb begin
            if (!base_hit) begin
                stride_next[16*slot +: 16] = '0;
                slot_confidence_next[3*slot +: 3] = '0;
            end else if (training_mask[slot]) begin
                stride_next[16*slot +: 16] = trained_stride;
                slot_confidence_next[3*slot +: 3] = trained_confidence;
            end else begin
                stride_next[16*slot +: 16] = stride;
                slot_confidence_next[3*slot +: 3] = confidence;
            end
        end
    end

    assign confidence_next = {base_hit ? update_base_confidence[31:24] : head.base_tag, slot_confidence_next};

    // tagged entry training
    logic [3:0]        all_correct;
    logic [3:0][127:0] trained_word;
    logic [3:0][127:0] allocated_word;
    logic [3:0][127:0] decremented_word;
    logic [3:0]        useless;

    for (genvar table_number = 0; table_number < 4; table_number++) begin : g_tagged
        logic [127:0] word;
        logic [7:0]   correct;
        logic [1:0]   useful;

        assign word = update_tagged[128*table_number +: 128];
        assign useful = word[15:14];
        assign useless[table_number] = useful == 2'd0;

        for (genvar slot = 0; slot < 8; slot++) begin : g_slot
            logic [11:0] stride;
            logic [1:0]  confidence;
            logic [11:0] trained_stride;
            logic [1:0]  trained_confidence;

            assign stride = word[16 + 14*slot +: 12];
            assign confidence = word[16 + 14*slot + 12 +: 2];
            assign correct[slot] = fits_tagged[slot] & (difference_low[slot][11:0] == stride);
            assign trained_stride = correct[slot] ? stride : fits_tagged[slot] ? difference_low[slot][11:0] : 12'd0;
            assign trained_confidence = !correct[slot] ? 2'd0 : (&confidence) ? confidence : confidence + 2'd1;

            assign trained_word[table_number][16 + 14*slot +: 14] = training_mask[slot] ? {trained_confidence, trained_stride} : {confidence, stride};
            assign allocated_word[table_number][16 + 14*slot +: 14] = {2'd0, (training_mask[slot] & fits_tagged[slot]) ? difference_low[slot][11:0] : 12'd0};
        end

        assign all_correct[table_number] = &(correct | ~training_mask);
        assign trained_word[table_number][15:14] = all_correct[table_number] ? ((&useful) ? useful : useful + 2'd1) : (useless[table_number] ? useful : useful - 2'd1);
        assign trained_word[table_number][13:0] = word[13:0];
        assign allocated_word[table_number][15:0] = {2'd0, head.tagged_tag[14*table_number +: 14]};
        assign decremented_word[table_number] = {word[127:16], useful - 2'd1, word[13:0]};
    end

    // provider and allocation
    logic [3:0] provider;
    logic [3:0] longer;
    logic       provider_correct;
    logic       allocate;
    logic [3:0] allocation;
    logic [3:0] decrement;
    logic [3:0] write_tag_next;

    assign provider[3] = tag_hit[3];
    assign provider[2] = tag_hit[2] & !tag_hit[3];
    assign provider[1] = tag_hit[1] & !(|tag_hit[3:2]);
    assign provider[0] = tag_hit[0] & !(|tag_hit[3:1]);

    assign longer[3] = !tag_hit[3];
    assign longer[2] = !(|tag_hit[3:2]);
    assign longer[1] = !(|tag_hit[3:1]);
    assign longer[0] = !(|tag_hit[3:0]);

    assign provider_correct = (|tag_hit) ? (|(provider & all_correct)) : (&(base_correct | ~training_mask));
    assign allocate = train & !provider_correct & !tag_hit[3];

    // the shortest longer table with a zero useful counter, else the next longer table
    always_comb begin
        allocation = '0;
        decrement = '0;
        for (int table_number = 3; table_number >= 0; table_number--) begin
            if (longer[table_number] && useless[table_number]) begin
                allocation = 4'b1 << table_number;
            end
        end
        for (int table_number = 3; table_number >= 0; table_number--) begin
            if (longer[table_number] && allocation == 4'd0) begin
                decrement = 4'b1 << table_number;
            end
        end
    end

    assign write_tag_next = ({4{train}} & provider) | ({4{allocate}} & (allocation | decrement));

    logic [3:0][127:0] tagged_next;

    for (genvar table_number = 0; table_number < 4; table_number++) begin : g_tagged_next
        always_comb begin
            if (train && provider[table_number]) begin
                tagged_next[table_number] = trained_word[table_number];
            end else if (allocate && allocation[table_number]) begin
                tagged_next[table_number] = allocated_word[table_number];
            end else if (allocate && decrement[table_number]) begin
                tagged_next[table_number] = decremented_word[table_number];
            end else begin
                tagged_next[table_number] = update_tagged[128*table_number +: 128];
            end
        end
    end

    // These registers hold the reread words after compute 1 and the new words after compute 2,
    // so the write data needs no second copy.
    logic words_clk;

    vp_clock_gate u_words_gate (
        .clk         (clk),
        .enable      (compute1 | compute2),
        .test_enable (scan_en),
        .gated_clk   (words_clk)
    );

    always_ff @(posedge words_clk) begin
        if (compute1) begin
            update_base_stride <= read_base_stride;
            update_base_confidence <= read_base_confidence;
            update_tagged <= read_tagged;
        end else begin
            update_base_stride <= stride_next;
            update_base_confidence <= confidence_next;
            update_tagged <= tagged_next;
            update_write_tag <= write_tag_next;
        end
    end

endmodule
