// ---------------------------------------------------------------------
// reader_finish.sv    Header reader finish against a mutated compare
// ---------------------------------------------------------------------

module reader_finish #(
    parameter logic [3:0] IGNORED_BITS = 4'b0010
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [3:0]  start_thread,
    input  logic        read_grant,
    input  logic        read_valid,
    input  logic [63:0] read_data
);

    localparam int HDR_WIDTH = 32;
    localparam int STEPS     = (56 + HDR_WIDTH / 8 - 1) / (HDR_WIDTH / 8);

    logic                 read_request;
    logic [7:0]           read_address;
    logic                 step_valid;
    logic [3:0]           step_index;
    logic [HDR_WIDTH-1:0] step_data;
    logic                 finish;
    logic                 reduced_finish;

    esp_hdr_reader #(
        .HDR_WIDTH (HDR_WIDTH)
    ) u_reader (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .start_thread (start_thread),
        .read_request (read_request),
        .read_address (read_address),
        .read_grant   (read_grant),
        .read_valid   (read_valid),
        .read_data    (read_data),
        .step_valid   (step_valid),
        .step_index   (step_index),
        .step_data    (step_data),
        .finish       (finish)
    );

    // The same compare with some step bits held at the last step's value
    assign reduced_finish = step_valid
                         && (((step_index & ~IGNORED_BITS) | (4'(STEPS - 1) & IGNORED_BITS)) == 4'(STEPS - 1));

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
        if (started && rst_n) begin
            assert (finish == reduced_finish);
        end
    end

endmodule
