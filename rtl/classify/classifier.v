// Receive classifier of one port, giving each packet its channel 8 x PORT + priority.
`default_nettype none

module classifier #(
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire        in_sop,
    input  wire        in_eop,
    input  wire [2:0]  in_bytes,
    input  wire        in_error,

    output wire        out_valid,       // registered, ready too
    input  wire        out_ready,
    output wire [63:0] out_data,
    output wire        out_sop,
    output wire        out_eop,
    output wire [2:0]  out_bytes,
    output wire        out_error,
    output wire [4:0]  out_channel,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_hit
);

    // RESET COPIES
    // in_ready reaches the port's receive FIFO and the output slice reaches
    // the queue, which are placed apart, so each side and the registers take
    // a copy of their own. All three are released in the same cycle.
    reg input_rst;
    reg output_rst;
    reg register_rst;

    (* keep *)
    always @(posedge clk)
        input_rst <= rst;

    (* keep *)
    always @(posedge clk)
        output_rst <= rst;

    (* keep *)
    always @(posedge clk)
        register_rst <= rst;

    // REGISTERS
    reg [23:0] pcp_map;
    reg [2:0]  default_priority;
    reg [1:0]  control;             // 0 tag decides, 1 DSCP decides
    reg [11:0] vlan_index;

    wire       reg_unit  = reg_addr[11:7] == 5'd4 + PORT;
    wire [6:0] reg_offset = reg_addr[6:0];
    wire       reg_dscp  = reg_offset[6];
    wire       reg_known = reg_unit && (reg_dscp || reg_offset <= 7'h04);
    wire       reg_store = reg_req && reg_write && reg_known;

    wire       vlan_write = reg_store && reg_offset == 7'h04;

    always @(posedge clk)
        if (register_rst) begin
            pcp_map          <= 24'hFAC688;
            default_priority <= 3'd0;
            control          <= 2'b11;
            vlan_index       <= 12'd0;
        end else if (reg_store && !reg_dscp) begin
            case (reg_offset[2:0])
                3'd0: pcp_map          <= reg_wdata[23:0];
                3'd1: default_priority <= reg_wdata[2:0];
                3'd2: control          <= reg_wdata[1:0];
                3'd3: vlan_index       <= reg_wdata[11:0];
                default: vlan_index    <= vlan_index + 12'd1;  // VLAN_ENTRY steps the index
            endcase
        end

    // DSCP MAP
    // Kept in LUT RAM, which has no reset. An entry not written since reset
    // reads as its reset value d[5:3].
    reg [2:0]  dscp_ram [0:63];
    reg [63:0] dscp_written;

    wire       dscp_write = reg_store && reg_dscp;

    always @(posedge clk)
        if (dscp_write)
            dscp_ram[reg_offset[5:0]] <= reg_wdata[2:0];

    always @(posedge clk)
        if (register_rst)
            dscp_written <= 64'd0;
        else if (dscp_write)
            dscp_written[reg_offset[5:0]] <= 1'b1;

    function [2:0] dscp_entry(input [5:0] dscp);
        dscp_entry = dscp_written[dscp] ? dscp_ram[dscp] : dscp[5:3];
    endfunction

    // VLAN TABLE
    // One EBR, 4096 x 4 (bit 3 valid, 2:0 priority). Port A looks up the VID of
    // the second word, port B serves the host. Contents are set at configuration
    // and are kept through a core reset.
    (* no_rw_check *)
    reg [3:0] vlan_table [0:4095];
    reg [3:0] vlan_lookup;
    reg [3:0] vlan_host;

    integer v;
    initial
        for (v = 0; v < 4096; v = v + 1)
            vlan_table[v] = 4'd0;

    always @(posedge clk)
        vlan_lookup <= vlan_table[in_data[11:0]];

    always @(posedge clk) begin
        if (vlan_write)
            vlan_table[vlan_index] <= reg_wdata[3:0];
        vlan_host <= vlan_table[vlan_index];
    end

    always @(posedge clk)
        if (register_rst) begin
            reg_hit   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_hit   <= reg_req && reg_known;
            reg_rdata <= 32'd0;
            if (reg_req && reg_known) begin
                if (reg_dscp)
                    reg_rdata[2:0] <= dscp_entry(reg_offset[5:0]);
                else case (reg_offset[2:0])
                    3'd0: reg_rdata[23:0] <= pcp_map;
                    3'd1: reg_rdata[2:0]  <= default_priority;
                    3'd2: reg_rdata[1:0]  <= control;
                    3'd3: reg_rdata[11:0] <= vlan_index;
                    default: reg_rdata[3:0] <= vlan_host;
                endcase
            end
        end

    // WORD FIFO
    // Four words cover the three cycles from a first word to its priority.
    reg [69:0] word_fifo [0:3];
    reg [1:0]  word_wr;
    reg [1:0]  word_rd;
    reg [2:0]  word_count;

    wire       push = in_valid && in_ready;
    wire [69:0] head = word_fifo[word_rd];
    wire       head_sop = head[5];

    assign in_ready = !input_rst && word_count != 3'd4;

    // CLASSIFY EVENTS
    // A packet is decided by its second word, or at once when it has only one.
    // A first word that follows an unfinished one closes the earlier packet with
    // the default, so the results stay in step with the first words.
    reg expect_second;

    wire second   = push && expect_second;
    wire lookup   = second && !in_sop;
    wire [1:0] defaults = {1'b0, second && in_sop} + {1'b0, push && in_sop && in_eop};

    wire [15:0] ethertype = in_data[31:16];

    always @(posedge clk)
        if (input_rst)
            expect_second <= 1'b0;
        else if (push)
            expect_second <= in_sop && !in_eop;

    reg       stage_lookup;
    reg [1:0] stage_defaults;
    reg       stage_short;
    reg       stage_tagged;
    reg       stage_ip;
    reg [2:0] stage_pcp;
    reg [5:0] stage_dscp;

    always @(posedge clk)
        if (input_rst) begin
            stage_lookup   <= 1'b0;
            stage_defaults <= 2'd0;
        end else begin
            stage_lookup   <= lookup;
            stage_defaults <= defaults;
        end

    always @(posedge clk) begin
        stage_short  <= in_eop && in_bytes != 3'd0;
        stage_tagged <= ethertype == 16'h8100 || ethertype == 16'h88A8;
        stage_ip     <= ethertype == 16'h0800 || ethertype == 16'h86DD;
        stage_pcp    <= in_data[15:13];
        stage_dscp   <= (ethertype == 16'h0800) ? in_data[7:2] : in_data[11:6];
    end

    reg [2:0] chosen;

    always @* begin
        chosen = default_priority;
        if (!stage_short) begin
            if (stage_tagged && control[0])
                chosen = vlan_lookup[3] ? vlan_lookup[2:0] : pcp_map[3 * stage_pcp +: 3];
            else if (stage_ip && control[1])
                chosen = dscp_entry(stage_dscp);
        end
    end

    // RESULT FIFO
    // One entry per first word in the word FIFO, so four entries never overflow.
    reg [2:0] result_fifo [0:3];
    reg [1:0] result_wr;
    reg [1:0] result_rd;
    reg [2:0] result_count;

    wire [1:0] result_push = stage_lookup ? 2'd1 : stage_defaults;
    wire [2:0] result_head = result_fifo[result_rd];

    // OUTPUT
    reg [2:0] held_priority;

    // Flags read as zero while the FIFO is empty, whose entries are unset
    // after configuration.
    wire nonempty = word_count != 3'd0;

    wire       word_valid   = nonempty && (!head_sop || result_count != 3'd0);
    wire       word_ready;
    wire [4:0] word_channel = {PORT[1:0], head_sop ? result_head : held_priority};

    wire pop      = word_valid && word_ready;
    wire take_sop = pop && head_sop;

    // The queue sits apart from the port, so the word leaves through a
    // register slice whose ready is registered too.
    skid_stage #(
        .WIDTH (75)
    ) out_stage (
        .clk       (clk),
        .rst       (output_rst),
        .in_valid  (word_valid),
        .in_ready  (word_ready),
        .in_data   ({head[69:6], nonempty && head_sop, nonempty && head[4], head[3:1],
                     nonempty && head[0], word_channel}),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  ({out_data, out_sop, out_eop, out_bytes, out_error, out_channel})
    );

    always @(posedge clk) begin
        if (push)
            word_fifo[word_wr] <= {in_data, in_sop, in_eop, in_bytes, in_error};
        if (result_push != 2'd0)
            result_fifo[result_wr] <= stage_lookup ? chosen : default_priority;
        if (result_push == 2'd2)
            result_fifo[result_wr + 2'd1] <= default_priority;
        if (take_sop)
            held_priority <= result_head;
    end

    always @(posedge clk)
        if (input_rst) begin
            word_wr      <= 2'd0;
            word_rd      <= 2'd0;
            word_count   <= 3'd0;
            result_wr    <= 2'd0;
            result_rd    <= 2'd0;
            result_count <= 3'd0;
        end else begin
            if (push)
                word_wr <= word_wr + 2'd1;
            if (pop)
                word_rd <= word_rd + 2'd1;
            word_count <= word_count + {2'd0, push} - {2'd0, pop};

            result_wr    <= result_wr + result_push;
            if (take_sop)
                result_rd <= result_rd + 2'd1;
            result_count <= result_count + {1'b0, result_push} - {2'd0, take_sop};
        end

    wire unused = &{1'b0, reg_wdata[31:24]};

endmodule

`default_nettype wire
