// Array forms that the names check must reject

module bad_array_forms (
    input  logic       clk,
    input  logic [1:0] slot,
    input  logic [1:0] cell,
    input  logic [3:0] data,
    output logic [3:0] word
);

    localparam int CELLS = 3;

    logic [3:0]          table_word [0:1][0:CELLS-1];
    logic                flag       [0:3];
    logic [1:0][CELLS-1:0][3:0] packed_word;

    always_ff @(posedge clk) begin
        table_word[slot[0]][cell] <= data;
        flag[slot] <= data[0];
        packed_word[slot[0]][cell] <= data;
    end

    assign word = packed_word[slot[0]][cell] ^ table_word[slot[0]][0];

endmodule
