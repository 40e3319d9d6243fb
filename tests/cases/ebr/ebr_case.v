// Block RAMs under the instance names of the line card, for the EBR placement self-test.
module ebr_case #(
    parameter SPARE = 0
) (
    input         clk,
    input  [9:0]  addr,
    input  [17:0] din,
    input         we,
    output [17:0] dout
);
    wire [17:0] plane_a_q, plane_b_q, even_q, odd_q, spare_q;
    wire [17:0] port_q [0:3];

    // PLANES
    ebr_group #(.PARTS(2)) link_a (.clk(clk), .addr(addr), .din(din), .we(we), .dout(plane_a_q));
    ebr_group #(.PARTS(2)) rx_lanes_b (.clk(clk), .addr(addr), .din(~din), .we(we), .dout(plane_b_q));

    // QUEUE
    queue_banks queue (.clk(clk), .addr(addr), .din(din), .we(we), .even_q(even_q), .odd_q(odd_q));

    // PORTS
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : ports
            localparam [9:0] PORT = p;
            port_memories mac (.clk(clk), .addr(addr ^ PORT), .din(din), .we(we), .dout(port_q[p]));
        end
    endgenerate

    // A memory under no rule, which the placement must refuse
    generate
        if (SPARE) begin : spare
            ebr_group #(.PARTS(1)) table_ram (.clk(clk), .addr(addr), .din(din), .we(we), .dout(spare_q));
        end else begin : no_spare
            assign spare_q = 18'd0;
        end
    endgenerate

    assign dout = plane_a_q ^ plane_b_q ^ even_q ^ odd_q ^ port_q[0] ^ port_q[1] ^ port_q[2] ^ port_q[3] ^ spare_q;
endmodule

module queue_banks (
    input         clk,
    input  [9:0]  addr,
    input  [17:0] din,
    input         we,
    output [17:0] even_q,
    output [17:0] odd_q
);
    buffer_banks buffer (.clk(clk), .addr(addr), .din(din), .we(we), .even_q(even_q), .odd_q(odd_q));
endmodule

module buffer_banks (
    input         clk,
    input  [9:0]  addr,
    input  [17:0] din,
    input         we,
    output [17:0] even_q,
    output [17:0] odd_q
);
    ebr_group #(.PARTS(3)) even_bank (.clk(clk), .addr(addr), .din(din), .we(we), .dout(even_q));
    ebr_group #(.PARTS(3)) odd_bank (.clk(clk), .addr(~addr), .din(din), .we(we), .dout(odd_q));
endmodule

module port_memories (
    input         clk,
    input  [9:0]  addr,
    input  [17:0] din,
    input         we,
    output [17:0] dout
);
    ebr_group #(.PARTS(1)) receive_fifo (.clk(clk), .addr(addr), .din(din), .we(we), .dout(dout));
endmodule

module ebr_group #(
    parameter PARTS = 1
) (
    input         clk,
    input  [9:0]  addr,
    input  [17:0] din,
    input         we,
    output [17:0] dout
);
    wire [18*PARTS-1:0] part_q;

    genvar i;
    generate
        for (i = 0; i < PARTS; i = i + 1) begin : part
            localparam [9:0] OFFSET = i;
            ebr_ram ram (.clk(clk), .addr(addr + OFFSET), .din(din ^ {8'd0, OFFSET}), .we(we), .dout(part_q[18*i +: 18]));
        end
    endgenerate

    // Fold the parts into one word
    reg [17:0] folded;
    integer k;
    always @(*) begin
        folded = 18'd0;
        for (k = 0; k < PARTS; k = k + 1)
            folded = folded ^ part_q[18*k +: 18];
    end
    assign dout = folded;
endmodule

module ebr_ram (
    input             clk,
    input      [9:0]  addr,
    input      [17:0] din,
    input             we,
    output reg [17:0] dout
);
    reg [17:0] mem [0:1023];

    always @(posedge clk) begin
        if (we)
            mem[addr] <= din;
        dout <= mem[addr];
    end
endmodule
