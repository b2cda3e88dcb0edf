// APB slave in the pclk domain
//
// ID is answered at once, and so is every access that has no effect in the
// core (reads of unused and write-only addresses, writes to read-only and
// unused ones). Every other access is sent to the core as a four-phase
// request with held address, write flag and write data, and ends when the
// synchronised acknowledge returns. While the core is in reset such an access
// ends with an error instead. After an APB reset no request is raised until
// the acknowledge has been seen low.
module pme_top_apb #(
    parameter LANES = 8
) (
    input  wire        pclk,
    input  wire        reset_n,
    input  wire        core_reset_n,

    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    output reg         request,
    output reg  [9:0]  request_address,
    output reg         request_write,
    output reg  [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire [31:0] response_rdata,
    input  wire        response_error
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_WAIT = 2'd1;
    localparam [1:0] STATE_RELEASE = 2'd2;

    localparam [3:0]  LANE_LIMIT = LANES[3:0];
    localparam [31:0] ID_VALUE = {16'h504D, 8'h01, 4'h0, LANE_LIMIT};

    reg [1:0] state;

    // A response is registered, so it can only appear in the cycle after
    // the setup phase. penable adds nothing to that, and the byte lanes of
    // the address are ignored.
    wire unused_apb_inputs;

    assign unused_apb_inputs = penable | (|paddr[1:0]);

    wire [9:0] word;
    wire       pending;
    wire       is_id;
    wire       core_write;
    wire       core_read;
    wire       needs_core;
    wire       is_counter;

    // A transfer is pending from its first cycle with psel until pready.
    // penable is not needed for that, so an access already in its access
    // phase when the APB reset ends is still answered.
    assign pending = psel & ~pready & (state != STATE_WAIT);

    // decode
    assign word = paddr[11:2];
    assign is_id = word == 10'h000;
    assign is_counter = (word[9:6] == 4'h1) & ({1'b0, word[5:3]} < LANE_LIMIT) & (word[2:0] < 3'd5);
    assign core_write = (word == 10'h001) | (word[9:2] == 8'h01) | (word == 10'h008) | (word == 10'h009);
    assign core_read = (word == 10'h001) | (word == 10'h002) | (word == 10'h010) | (word == 10'h011) | is_counter;
    assign needs_core = pwrite ? core_write : core_read;

    always @(posedge pclk) begin
        if (!reset_n) begin
            state <= STATE_RELEASE;
            request <= 1'b0;
            pready <= 1'b0;
            prdata <= 32'd0;
            pslverr <= 1'b0;
        end else begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            case (state)
                STATE_WAIT: begin
                    if (!core_reset_n) begin
                        request <= 1'b0;
                        state <= STATE_RELEASE;
                        pready <= 1'b1;
                        prdata <= 32'd0;
                        pslverr <= 1'b1;
                    end else if (acknowledge) begin
                        request <= 1'b0;
                        state <= STATE_RELEASE;
                        pready <= 1'b1;
                        prdata <= response_rdata;
                        pslverr <= response_error;
                    end
                end
                default: begin
                    if ((state == STATE_RELEASE) & !acknowledge)
                        state <= STATE_IDLE;
                    if (pending & !needs_core) begin
                        pready <= 1'b1;
                        prdata <= (is_id & !pwrite) ? ID_VALUE : 32'd0;
                    end else if (pending & !core_reset_n) begin
                        pready <= 1'b1;
                        prdata <= 32'd0;
                        pslverr <= 1'b1;
                    end else if (pending & (state == STATE_IDLE)) begin
                        request <= 1'b1;
                        state <= STATE_WAIT;
                    end
                end
            endcase
        end
    end

    // held for the core while the request is up
    always @(posedge pclk) begin
        if (pending & (state == STATE_IDLE) & needs_core & core_reset_n) begin
            request_address <= word;
            request_write <= pwrite;
            request_wdata <= pwdata;
        end
    end

endmodule
