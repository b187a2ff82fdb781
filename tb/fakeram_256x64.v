// Simulation model of the 256 x 64 single-port macro.
// Unlike the kit's model, a write replaces the word and the read data hold
// while ce_in is low. The plusarg +sram_fault holds bit 5 of word 0x5A at 0 in
// every instance, for the self-test fault run.
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];
    reg        fault;

    localparam [7:0]  FAULT_ADDRESS = 8'h5A;
    localparam [63:0] FAULT_MASK    = ~(64'd1 << 5);

    initial begin
        fault = $test$plusargs("sram_fault");
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;

            if (fault && addr_in == FAULT_ADDRESS)
                rd_out <= mem[addr_in] & FAULT_MASK;
            else
                rd_out <= mem[addr_in];
        end
    end

endmodule
