// Free page list of the queue buffer: pages never used since reset, then a FIFO of freed pages.
`default_nettype none

module queue_free_list #(
    parameter PAGES = 1280
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        push,
    input  wire [10:0] push_page,

    input  wire        take,
    output wire        avail,
    output wire [10:0] page
);

    // The take is registered before it moves the list, so the write stage's
    // page decision ends at one flop here. The list then shows the state
    // before the take of the cycle before, and avail and page are forwarded
    // past that take. taken holds the same value as the queue's took_late,
    // and the keep holds it apart so the list's own logic reads a flop
    // beside it.
    reg taken;

    (* keep *)
    always @(posedge clk)
        if (rst)
            taken <= 1'b0;
        else
            taken <= take;

    // UNUSED PAGES
    // After reset every page is handed out once in order, so no list has to be
    // built before traffic starts. The page after the next one and whether
    // the next one is the last are registers of their own, to keep the
    // increment and the 11-bit compare off the forwarding.
    reg  [10:0] fresh_next;
    reg  [10:0] fresh_after;
    reg         fresh_final;
    reg         fresh_left;

    // OUTPUT BUFFER
    // Four registers in front of the RAM keep a freed page visible in the
    // cycle after its push, so a page is available whenever the pool count
    // says so. A RAM word is registered before it enters; four entries cover
    // the two cycles a read takes and keep the buffer from running dry while
    // the RAM still holds pages. The order of free pages does not matter.
    // The registers form a ring, so a take moves only the read index and
    // never the entries.
    reg  [10:0] out_page [0:3];
    reg  [2:0]  out_count;
    reg  [1:0]  out_read;
    reg  [1:0]  out_write;

    reg  [10:0] ram_wr;
    reg  [10:0] ram_rd;
    reg  [10:0] ram_count;
    reg  [1:0]  ram_flight;             // reads issued one and two cycles ago
    reg  [10:0] ram_word;
    wire [10:0] ram_data;

    wire        ram_arriving = ram_flight[1];
    wire        pop      = taken && !fresh_left;
    wire [2:0]  kept     = out_count - {2'd0, pop};
    wire [2:0]  filling  = kept + {2'd0, ram_flight[0]} + {2'd0, ram_flight[1]};
    wire        direct   = push && filling < 3'd4;
    wire        to_ram   = push && !direct;
    wire        fetch    = ram_count != 11'd0 && filling + {2'd0, direct} <= 3'd3;
    wire [2:0]  count_next = kept + {2'd0, ram_arriving} + {2'd0, direct};

    // FORWARDING
    // A take in the cycle before came from the unused pages exactly when
    // fresh_left is still set.
    wire        fresh_now = fresh_left && !(taken && fresh_final);

    assign avail = fresh_now || out_count > {2'd0, pop};
    assign page  = fresh_now ? (taken ? fresh_after : fresh_next)
                             : out_page[out_read + {1'b0, pop}];

    queue_ram #(
        .WIDTH (11),
        .DEPTH (2048),
        .ADDR  (11)
    ) ram (
        .clk     (clk),
        .wr_en   (to_ram),
        .wr_addr (ram_wr),
        .wr_data (push_page),
        .rd_en   (1'b1),
        .rd_addr (ram_rd),
        .rd_data (ram_data)
    );

    // Entries enter at the write index, the RAM word first.
    wire [10:0] first_in = ram_arriving ? ram_word : push_page;
    wire        second   = ram_arriving && direct;

    always @(posedge clk) begin
        ram_word <= ram_data;
        if (ram_arriving || direct)
            out_page[out_write] <= first_in;
        if (second)
            out_page[out_write + 2'd1] <= push_page;
    end

    always @(posedge clk)
        if (rst) begin
            fresh_next   <= 11'd0;
            fresh_after  <= 11'd1;
            fresh_final  <= PAGES == 1;
            fresh_left   <= 1'b1;
            out_count    <= 3'd0;
            out_read     <= 2'd0;
            out_write    <= 2'd0;
            ram_wr       <= 11'd0;
            ram_rd       <= 11'd0;
            ram_count    <= 11'd0;
            ram_flight   <= 2'd0;
        end else begin
            if (taken && fresh_left) begin
                fresh_next  <= fresh_after;
                fresh_after <= fresh_after + 11'd1;
                fresh_final <= fresh_after == PAGES - 1;
                if (fresh_final)
                    fresh_left <= 1'b0;
            end
            out_count    <= count_next;
            if (pop)
                out_read <= out_read + 2'd1;
            out_write    <= out_write + {1'b0, ram_arriving} + {1'b0, direct};
            ram_flight   <= {ram_flight[0], fetch};
            if (to_ram)
                ram_wr <= ram_wr + 11'd1;
            if (fetch)
                ram_rd <= ram_rd + 11'd1;
            ram_count <= ram_count + {10'd0, to_ram} - {10'd0, fetch};
        end

`ifndef SYNTHESIS
    // $error needs the SystemVerilog keywords
`begin_keywords "1800-2017"
    // FORWARDING CHECK
    // The list as it was before the split, with the take acting at once,
    // runs beside this one and must hand out the same pages.
    wire        reference_avail;
    wire [10:0] reference_page;

    queue_free_list_unsplit #(
        .PAGES (PAGES)
    ) reference (
        .clk       (clk),
        .rst       (rst),
        .push      (push),
        .push_page (push_page),
        .take      (take),
        .avail     (reference_avail),
        .page      (reference_page)
    );

    always @(posedge clk)
        if (!rst && (avail != reference_avail || (avail && page != reference_page)))
            $error("queue_free_list %m: forwarded page %0d (avail %0d), the unsplit list's %0d (avail %0d)",
                   page, avail, reference_page, reference_avail);
`end_keywords
`endif

endmodule

`ifndef SYNTHESIS
// The free list before its take was registered, kept as the reference of the forwarding check.

module queue_free_list_unsplit #(
    parameter PAGES = 1280
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        push,
    input  wire [10:0] push_page,

    input  wire        take,
    output wire        avail,
    output wire [10:0] page
);

    // UNUSED PAGES
    // After reset every page is handed out once in order, so no list has to be
    // built before traffic starts. Whether any is left is a register of its
    // own, to keep the 11-bit compare off the take.
    reg  [10:0] fresh_next;
    reg         fresh_left;

    // OUTPUT BUFFER
    // Four registers in front of the RAM keep a freed page visible in the
    // cycle after its push, so a page is available whenever the pool count
    // says so. Pushes and RAM reads are decided without the take of the same
    // cycle, to keep the take off their path, and a RAM word is registered
    // before it enters; four entries cover the two cycles a read takes and
    // keep the buffer from running dry while the RAM still holds pages. The
    // order of free pages does not matter. The registers form a ring, so a
    // take moves only the read index and never the entries.
    reg  [10:0] out_page [0:3];
    reg  [2:0]  out_count;
    reg  [1:0]  out_read;
    reg  [1:0]  out_write;

    reg  [10:0] ram_wr;
    reg  [10:0] ram_rd;
    reg  [10:0] ram_count;
    reg  [1:0]  ram_flight;             // reads issued one and two cycles ago
    reg  [10:0] ram_word;
    wire [10:0] ram_data;

    wire        ram_arriving = ram_flight[1];
    wire        pop      = take && !fresh_left;
    wire [2:0]  filling  = out_count + {2'd0, ram_flight[0]} + {2'd0, ram_flight[1]};
    wire        direct   = push && filling < 3'd4;
    wire        to_ram   = push && !direct;
    wire        fetch    = ram_count != 11'd0 && filling + {2'd0, direct} <= 3'd3;

    assign avail = fresh_left || out_count != 3'd0;
    assign page  = fresh_left ? fresh_next : out_page[out_read];

    queue_ram #(
        .WIDTH (11),
        .DEPTH (2048),
        .ADDR  (11)
    ) ram (
        .clk     (clk),
        .wr_en   (to_ram),
        .wr_addr (ram_wr),
        .wr_data (push_page),
        .rd_en   (1'b1),
        .rd_addr (ram_rd),
        .rd_data (ram_data)
    );

    // Entries enter at the write index, the RAM word first.
    wire [2:0]  kept     = out_count - {2'd0, pop};
    wire [10:0] first_in = ram_arriving ? ram_word : push_page;
    wire        second   = ram_arriving && direct;

    always @(posedge clk) begin
        ram_word <= ram_data;
        if (ram_arriving || direct)
            out_page[out_write] <= first_in;
        if (second)
            out_page[out_write + 2'd1] <= push_page;
    end

    always @(posedge clk)
        if (rst) begin
            fresh_next   <= 11'd0;
            fresh_left   <= 1'b1;
            out_count    <= 3'd0;
            out_read     <= 2'd0;
            out_write    <= 2'd0;
            ram_wr       <= 11'd0;
            ram_rd       <= 11'd0;
            ram_count    <= 11'd0;
            ram_flight   <= 2'd0;
        end else begin
            if (take && fresh_left) begin
                fresh_next <= fresh_next + 11'd1;
                if (fresh_next == PAGES - 1)
                    fresh_left <= 1'b0;
            end
            out_count    <= kept + {2'd0, ram_arriving} + {2'd0, direct};
            if (pop)
                out_read <= out_read + 2'd1;
            out_write    <= out_write + {1'b0, ram_arriving} + {1'b0, direct};
            ram_flight   <= {ram_flight[0], fetch};
            if (to_ram)
                ram_wr <= ram_wr + 11'd1;
            if (fetch)
                ram_rd <= ram_rd + 11'd1;
            ram_count <= ram_count + {10'd0, to_ram} - {10'd0, fetch};
        end

endmodule

`endif

`default_nettype wire
