// Status, counters and control of the receive lanes on the rx domain register bus.
`default_nettype none

module rx_regs (
    input  wire         clk,
    input  wire         rst,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  reg_wdata,          // only bit 0 of RX_CONTROL is defined
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0]  reg_rdata,
    output reg          reg_hit,

    input  wire [7:0]   word_locked_in,
    input  wire [7:0]   frame_locked_in,
    input  wire [7:0]   trained_in,
    input  wire         aligned_in,
    input  wire [55:0]  eye_centre_in,      // lane l in bits 7l+6:7l
    input  wire [55:0]  eye_width_in,
    input  wire [39:0]  depth_in,           // lane l in bits 5l+4:5l

    input  wire         align_lost,
    input  wire [7:0]   framing_error,
    input  wire [7:0]   crc_error,
    input  wire [7:0]   scrambler_mismatch,
    input  wire [7:0]   word_lock_lost,

    output reg          retrain
);

    // STATUS
    // Registered here once, because the lanes sit far apart
    reg [7:0]  word_locked, frame_locked, trained;
    reg        aligned;
    reg [55:0] eye_centre, eye_width;
    reg [39:0] depth;

    always @(posedge clk) begin
        word_locked  <= word_locked_in;
        frame_locked <= frame_locked_in;
        trained      <= trained_in;
        aligned      <= aligned_in;
        eye_centre   <= eye_centre_in;
        eye_width    <= eye_width_in;
        depth        <= depth_in;
    end

    // DECODE
    // 12'h000 status, 12'h001 alignment losses, 12'h002 control, then groups
    // of eight lane registers from 12'h008 up to 12'h037
    // 12'h100 up is a peek alias that reads the same and clears nothing
    wire       peek       = reg_addr[8];
    wire       in_range   = reg_addr[11:9] == 3'd0 && reg_addr[7:6] == 2'd0;
    wire [2:0] group      = reg_addr[5:3];
    wire [2:0] index      = reg_addr[2:0];
    wire       listed     = in_range & (group == 3'd0 ? index <= 3'd2 : group != 3'd7);
    wire       read       = reg_req & ~reg_write & listed;
    wire       in_bank    = (group >= 3'd2) & (group <= 3'd5);
    wire       bank_read  = read & ~peek & in_bank;
    wire [4:0] bank_index = {group[1:0] ^ 2'b10, index};

    // ALIGNMENT LOSSES
    wire [31:0] align_losses;

    rx_counter align_counter (.clk(clk), .rst(rst), .count_event(align_lost),
                              .clear(read & ~peek & (group == 3'd0) & (index == 3'd1)), .value(align_losses));

    // LANE COUNTER BANK
    // The 32 lane counters sit in LUT RAM: index bits 4:3 give the kind
    // (framing, CRC32, scrambler, word lock) and bits 2:0 the lane. Events
    // gather in a 2-bit count per counter, and a scan that never stops adds
    // them to the RAM, one counter per cycle, so each is visited every 32
    // cycles. No counter can see more than one event in 16 cycles, so the
    // 2-bit count never saturates.
    //
    // The RAM is kept twice, one copy for the scan and one for host reads. A
    // host read marks its counter, which then reads as zero, and the scan's
    // next write of that counter keeps only the events that the read did not
    // return, so none is lost. An event up to 36 cycles before a clearing read
    // can therefore show in the next read instead. Until the first scan after
    // reset has written every counter, all of them read as zero and a read
    // marks nothing.
    //
    // A mark is the difference of two 1-bit LUT RAMs, one written only by host
    // reads and one only by the scan, so that neither needs a second write
    // port. Each is kept twice, for the host's read address and the scan's.
    reg  [31:0] events;                 // registered, the lanes sit far apart

    always @(posedge clk)
        events <= rst ? 32'd0 : {word_lock_lost, scrambler_mismatch, crc_error, framing_error};

    reg  [31:0] scan_bank [0:31];
    reg  [31:0] host_bank [0:31];
    reg  [1:0]  pending [0:31];
    reg         host_mark [0:31];       // host copy of the host toggles
    reg         scan_host_mark [0:31];  // scan copy of the host toggles
    reg         host_done [0:31];       // host copy of the scan toggles
    reg         scan_done [0:31];       // scan copy of the scan toggles
    reg         starting;               // first scan after reset

    // take: a one-hot scan empties one pending count
    reg  [31:0] scan_hot;
    reg  [4:0]  scan;
    reg  [1:0]  take_add;
    reg  [4:0]  take_index;
    reg         take_valid;

    // fetch from RAM, add, write back
    reg  [31:0] fetch_value;
    reg  [1:0]  fetch_add;
    reg  [4:0]  fetch_index;
    reg         fetch_valid;
    reg  [31:0] write_sum;
    reg  [1:0]  write_add;
    reg  [4:0]  write_index;
    reg         write_valid;
    reg         write_cleared;
    reg         write_toggle;

    wire [32:0] sum        = {1'b0, fetch_value} + {31'd0, fetch_add};
    wire        write_hit  = bank_read & (bank_index == write_index);
    wire        fetch_hit  = bank_read & (bank_index == fetch_index);
    wire [31:0] write_data = (write_cleared | write_hit) ? {30'd0, write_add} : write_sum;

    reg  [1:0]  selected_pending;
    integer     i;

    always @(*) begin
        selected_pending = 2'd0;
        for (i = 0; i < 32; i = i + 1)
            selected_pending = selected_pending | (pending[i] & {2{scan_hot[i]}});
    end

    always @(posedge clk) begin
        if (rst) begin
            scan_hot    <= 32'd1;
            scan        <= 5'd0;
            take_valid  <= 1'b0;
            fetch_valid <= 1'b0;
            write_valid <= 1'b0;
            starting    <= 1'b1;
        end else begin
            scan_hot    <= {scan_hot[30:0], scan_hot[31]};
            scan        <= scan + 5'd1;
            take_valid  <= 1'b1;
            fetch_valid <= take_valid;
            write_valid <= fetch_valid;
            if (write_valid && write_index == 5'd31)
                starting <= 1'b0;
        end
        take_add    <= selected_pending;
        take_index  <= scan;
        fetch_value <= scan_bank[take_index];
        fetch_add   <= take_add;
        fetch_index <= take_index;
        write_sum   <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        write_add   <= fetch_add;
        write_index <= fetch_index;
        // the toggle that the write will match, including a host read now
        write_toggle  <= starting ? 1'b0 :
                         fetch_hit ? ~scan_done[fetch_index] : scan_host_mark[fetch_index];
        write_cleared <= starting | fetch_hit | (scan_host_mark[fetch_index] ^ scan_done[fetch_index]);
    end

    always @(posedge clk)
        if (write_valid) begin
            scan_bank[write_index] <= write_data;
            host_bank[write_index] <= write_data;
            scan_done[write_index] <= write_toggle;
            host_done[write_index] <= write_toggle;
        end

    // A host read of the counter being written leaves its mark alone: the
    // write keeps only the events that the read did not return. The first
    // scan after reset owns these RAMs to clear them.
    wire       mark_write = starting ? write_valid : bank_read & ~write_hit;
    wire [4:0] mark_index = starting ? write_index : bank_index;
    wire       mark_value = ~starting & ~host_done[bank_index];

    always @(posedge clk)
        if (mark_write) begin
            host_mark[mark_index]      <= mark_value;
            scan_host_mark[mark_index] <= mark_value;
        end

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : counts
            always @(posedge clk)
                if (rst)
                    pending[k] <= 2'd0;
                else if (scan_hot[k])
                    pending[k] <= {1'b0, events[k]};
                else if (events[k] && pending[k] != 2'd3)
                    pending[k] <= pending[k] + 2'd1;
        end
    endgenerate

    // A marked counter reads as zero through the register's reset, which
    // keeps the flag multiplexer off the data path
    wire [31:0] fetched   = host_bank[bank_index];
    wire        read_zero = in_bank & (starting | (host_mark[bank_index] ^ host_done[bank_index]));
    wire        lane_zero;                  // lane fields not yet copied, see below

    // LANE FIELDS
    // Eye result and deskew depth of each lane are copied round robin into a
    // small LUT RAM, so a host read sees one RAM read instead of a lane
    // multiplexer. A copy is at most nine cycles old, and the fields read as
    // zero until every lane has been copied once after reset.
    reg  [19:0] lane_fields [0:7];
    reg  [19:0] copy_data;
    reg  [2:0]  copy_lane;
    reg  [2:0]  copy_index;
    reg         copy_valid;
    reg         fields_ready;
    wire [19:0] fields = lane_fields[index];

    always @(posedge clk) begin
        copy_lane    <= rst ? 3'd0 : copy_lane + 3'd1;
        copy_valid   <= ~rst;
        fields_ready <= ~rst & (fields_ready | (copy_valid & (copy_index == 3'd7)));
        copy_index   <= copy_lane;
        copy_data  <= {trained[copy_lane], eye_width[7*copy_lane +: 7],
                       eye_centre[7*copy_lane +: 7], depth[5*copy_lane +: 5]};
        if (copy_valid)
            lane_fields[copy_index] <= copy_data;
    end

    // READ DATA
    wire pick_status = (group == 3'd0) & (index == 3'd0);
    wire pick_losses = (group == 3'd0) & (index == 3'd1);
    wire pick_eye    = group == 3'd1;
    wire pick_depth  = group == 3'd6;

    assign lane_zero = (pick_eye | pick_depth) & ~fields_ready;

    wire [31:0] selected = ({32{pick_status}} & {trained, 7'd0, aligned, frame_locked, word_locked})
                         | ({32{pick_losses}} & align_losses)
                         | ({32{pick_eye}}    & {16'd0, fields[19:12], 1'b0, fields[11:5]})
                         | ({32{pick_depth}}  & {27'd0, fields[4:0]})
                         | ({32{in_bank}}     & fetched);

    always @(posedge clk) begin
        retrain <= 1'b0;
        if (rst) begin
            reg_rdata <= 32'd0;
            reg_hit   <= 1'b0;
        end else begin
            reg_hit   <= reg_req & listed;
            reg_rdata <= (read && !read_zero && !lane_zero) ? selected : 32'd0;
            retrain   <= reg_req & reg_write & in_range & ~peek & (group == 3'd0) & (index == 3'd2) & reg_wdata[0];
        end
    end

endmodule

`default_nettype wire
