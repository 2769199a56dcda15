// Array forms the RTL readers disagree on

module bad_arrays (
    input  logic       clk,
    input  logic [1:0] cell,
    input  logic [2:0] slot,
    input  logic [4:0] data,
    output logic [4:0] word,
    output logic       last
);

    localparam int SLOTS = 8;
    localparam int CELLS = 3;

    logic [4:0] grid [0:1][0:3];
    logic [SLOTS-1:0][CELLS-1:0] marks;

    always_ff @(posedge clk) begin
        grid[slot[0]][cell] <= data;
        marks[slot][cell] <= data[0];
    end

    assign word = grid[slot[0]][cell];
    assign last = marks[slot][cell];

endmodule
