// Serial register ring slave with the reset and status registers and the core access handshake.
module register_ring (
    input             clk,
    input             rst_n,
    input             ring_sel,
    input             ring_di,
    output reg        ring_do,
    output reg        rx_soft_reset,
    output reg        core_soft_reset,
    input             core_reset_n,     // core domain
    output reg        core_req,
    output reg        core_write,
    output reg  [6:0] core_address,
    output reg [15:0] core_wdata,
    input             core_ack,         // core domain
    input      [15:0] core_rdata,       // core domain, held
    output reg        refuse_req,
    input             refuse_ack        // core domain
);

    localparam [15:0] PART_NUMBER = 16'hBF01;

    localparam [6:0] ADDR_ID = 7'h00;
    localparam [6:0] ADDR_RESET = 7'h01;
    localparam [6:0] ADDR_RING_STATUS = 7'h02;

    localparam [4:0] SLOT_WRITE = 5'd0;
    localparam [4:0] SLOT_ADDRESS_LAST = 5'd7;
    localparam [4:0] SLOT_READ_LOAD = 5'd10;
    localparam [4:0] SLOT_DATA_FIRST = 5'd11;
    localparam [4:0] SLOT_DATA_LAST = 5'd26;
    localparam [4:0] SLOT_DONE = 5'd27;

    // SYNCHRONIZERS
    wire core_running;
    wire ack_sync;
    wire refuse_ack_sync;

    sync_cell core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_reset_n),
        .q     (core_running)
    );

    sync_cell ack_sync_cell (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ack),
        .q     (ack_sync)
    );

    sync_cell refuse_ack_sync_cell (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (refuse_ack),
        .q     (refuse_ack_sync)
    );

    // SLOT DECODE
    reg [4:0] slot;
    reg       refused;          // this transaction's core access is refused
    reg       refused_status;

    wire in_slot = ring_sel & (slot != SLOT_DONE);
    wire at_write_bit = in_slot & (slot == SLOT_WRITE);
    wire at_address_last = in_slot & (slot == SLOT_ADDRESS_LAST);
    wire at_read_load = in_slot & (slot == SLOT_READ_LOAD);
    wire at_data_last = in_slot & (slot == SLOT_DATA_LAST);
    wire in_address = in_slot & (slot >= 5'd1) & (slot <= SLOT_ADDRESS_LAST);
    wire in_data = in_slot & (slot >= SLOT_DATA_FIRST) & (slot <= SLOT_DATA_LAST);
    wire in_read_out = in_slot & (slot >= SLOT_READ_LOAD) & (slot < SLOT_DATA_LAST);

    wire [6:0] next_address = {core_address[5:0], ring_di};
    wire [15:0] next_data = {core_wdata[14:0], ring_di};
    wire core_side = |core_address[6:4];
    wire core_blocked = core_soft_reset | ~core_running;
    wire handshake_idle = core_req == ack_sync;

    // REFUSAL CHECKS
    wire refuse_at_address = at_address_last & (|next_address[6:4]) & (core_blocked | ~handshake_idle);
    wire accept_at_address = at_address_last & (|next_address[6:4]) & ~refuse_at_address;
    wire refuse_at_read = at_read_load & ~core_write & core_side & ~refused & ~handshake_idle;
    wire refusal = refuse_at_address | refuse_at_read;

    // The counter leaves reset as done, so a transaction begins only at an edge
    // with ring_sel high after one that saw it low out of reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= SLOT_DONE;
        end else if (!ring_sel) begin
            slot <= 5'd0;
        end else if (slot != SLOT_DONE) begin
            slot <= slot + 5'd1;
        end
    end

    // REQUEST FIELDS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_write <= 1'b0;
        end else if (at_write_bit) begin
            core_write <= ring_di;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_address <= 7'd0;
        end else if (in_address) begin
            core_address <= next_address;
        end
    end

    // Write data and read data share one shift register.
    reg [15:0] read_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_wdata <= 16'd0;
        end else if (at_read_load & ~core_write) begin
            core_wdata <= {read_value[14:0], 1'b0};
        end else if (in_data) begin
            core_wdata <= next_data;
        end
    end

    // HANDSHAKE REQUEST
    wire raise_read = accept_at_address & ~core_write;
    wire raise_write = at_data_last & core_write & core_side & ~refused;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_req <= 1'b0;
        end else if (raise_read | raise_write) begin
            core_req <= ~core_req;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused <= 1'b0;
        end else if (at_write_bit) begin
            refused <= 1'b0;
        end else if (refusal) begin
            refused <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused_status <= 1'b0;
        end else if (refusal) begin
            refused_status <= 1'b1;
        end else if (accept_at_address) begin
            refused_status <= 1'b0;
        end
    end

    // A refusal while the previous one is still crossing is not sent again,
    // because the sticky bit it sets is already on its way.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refuse_req <= 1'b0;
        end else if (refusal & (refuse_req == refuse_ack_sync)) begin
            refuse_req <= ~refuse_req;
        end
    end

    // RING REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_soft_reset <= 1'b0;
            core_soft_reset <= 1'b0;
        end else if (at_data_last & core_write & (core_address == ADDR_RESET)) begin
            rx_soft_reset <= next_data[0];
            core_soft_reset <= next_data[1];
        end
    end

    // READ DATA
    always @(*) begin
        if (core_side) begin
            read_value = (refused | ~handshake_idle) ? 16'd0 : core_rdata;
        end else begin
            case (core_address)
                ADDR_ID: read_value = PART_NUMBER;
                ADDR_RESET: read_value = {14'd0, core_soft_reset, rx_soft_reset};
                ADDR_RING_STATUS: read_value = {14'd0, refused_status, ~core_running};
                default: read_value = 16'd0;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_do <= 1'b0;
        end else if (at_read_load & ~core_write) begin
            ring_do <= read_value[15];
        end else if (in_read_out & ~core_write) begin
            ring_do <= core_wdata[15];
        end else begin
            ring_do <= 1'b0;
        end
    end

endmodule
