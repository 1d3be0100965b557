// AXI4-Lite register block on the register clock.
module rdc_regs #(
    parameter int FIR_TAPS = 10
) (
    input  logic                   reg_clk,
    input  logic                   reg_rst_n,
    input  logic                   reg_rst_hold,
    input  logic                   core_rst_hold,
    input  logic                   axi_awvalid,
    output logic                   axi_awready,
    input  logic [11:0]            axi_awaddr,
    input  logic                   axi_wvalid,
    output logic                   axi_wready,
    input  logic [31:0]            axi_wdata,
    input  logic [3:0]             axi_wstrb,
    output logic                   axi_bvalid,
    input  logic                   axi_bready,
    output logic [1:0]             axi_bresp,
    input  logic                   axi_arvalid,
    output logic                   axi_arready,
    input  logic [11:0]            axi_araddr,
    output logic                   axi_rvalid,
    input  logic                   axi_rready,
    output logic [31:0]            axi_rdata,
    output logic [1:0]             axi_rresp,
    input  logic                   recording,
    input  logic                   replaying,
    input  logic                   full,
    input  logic                   refused,
    input  logic [11:0]            words,
    input  logic [14:0]            length,
    input  logic [7:0]             phy_phase,
    input  logic [5:0]             phy_gain,
    input  logic [1:0]             loop_state,
    input  logic [FIR_TAPS*16-1:0] tap_accumulators,
    output logic                   record_enable,
    output logic                   lms_enable,
    output logic                   replay_toggle,
    output logic                   status_clear_toggle,
    output logic [1:0]             status_clear_mask,
    output logic [19:0]            target,
    output logic [31:0]            loop_acq,
    output logic [31:0]            loop_track,
    output logic [31:0]            loop_time,
    output logic [2:0]             mu,
    output logic                   tap_write_toggle,
    output logic [3:0]             tap_write_index,
    output logic [15:0]            tap_write_data
);

    localparam logic [31:0] ID_VALUE = 32'h5244_4331;

    // Word addresses
    localparam logic [9:0] ADDRESS_ID = 10'h000;
    localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
    localparam logic [9:0] ADDRESS_STATUS = 10'h002;
    localparam logic [9:0] ADDRESS_LENGTH = 10'h003;
    localparam logic [9:0] ADDRESS_TARGET = 10'h004;
    localparam logic [9:0] ADDRESS_LOOP_ACQ = 10'h005;
    localparam logic [9:0] ADDRESS_LOOP_TRACK = 10'h006;
    localparam logic [9:0] ADDRESS_LOOP_TIME = 10'h007;
    localparam logic [9:0] ADDRESS_LMS = 10'h008;
    localparam logic [9:0] ADDRESS_LOOP_STATE = 10'h009;
    localparam logic [9:0] ADDRESS_TAP0 = 10'h040;

    // HANDSHAKES
    // Ready rises in the cycle after the request is seen, so that every AXI
    // output leaves a flop. The register reset hold keeps every ready and
    // valid output low, and every handshake off, while any of its stages is
    // asserted. The core reset hold keeps only the readies low, so responses
    // already owed still complete, and a request waiting through it is
    // accepted as soon as it ends.
    logic awready_q;
    logic arready_q;
    logic bvalid_q;
    logic rvalid_q;
    logic write_fire;
    logic read_fire;

    assign axi_awready = awready_q & ~reg_rst_hold & ~core_rst_hold;
    assign axi_wready = awready_q & ~reg_rst_hold & ~core_rst_hold;
    assign axi_arready = arready_q & ~reg_rst_hold & ~core_rst_hold;
    assign axi_bvalid = bvalid_q & ~reg_rst_hold;
    assign axi_rvalid = rvalid_q & ~reg_rst_hold;
    assign axi_bresp = 2'b00;
    assign axi_rresp = 2'b00;

    assign write_fire = axi_awready & axi_awvalid & axi_wvalid;
    assign read_fire = axi_arready & axi_arvalid;

    always_ff @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            awready_q <= 1'b0;
            bvalid_q <= 1'b0;
        end else begin
            awready_q <= ~(awready_q & ~core_rst_hold) & axi_awvalid & axi_wvalid & (~bvalid_q | axi_bready);
            if (write_fire) begin
                bvalid_q <= 1'b1;
            end else if (axi_bvalid & axi_bready) begin
                bvalid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            arready_q <= 1'b0;
            rvalid_q <= 1'b0;
        end else begin
            arready_q <= ~(arready_q & ~core_rst_hold) & axi_arvalid & (~rvalid_q | axi_rready);
            if (read_fire) begin
                rvalid_q <= 1'b1;
            end else if (axi_rvalid & axi_rready) begin
                rvalid_q <= 1'b0;
            end
        end
    end

    // WRITE DECODE
    logic [9:0]  write_address;
    logic [31:0] strobe_mask;
    logic [31:0] write_merge_base;
    logic        write_tap;
    logic [3:0]  write_tap_index;

    assign write_address = axi_awaddr[11:2];
    assign strobe_mask = {{8{axi_wstrb[3]}}, {8{axi_wstrb[2]}}, {8{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};
    assign write_tap = (write_address >= ADDRESS_TAP0) & (write_address < ADDRESS_TAP0 + 10'(FIR_TAPS));
    assign write_tap_index = 4'(write_address - ADDRESS_TAP0);

    always_comb begin
        write_merge_base = 32'd0;
        for (int tap = 0; tap < FIR_TAPS; tap++) begin
            if (write_tap_index == 4'(tap)) begin
                write_merge_base[15:0] = tap_accumulators[16*tap +: 16];
            end
        end
    end

    // REGISTERS
    logic [31:0] target_image;
    logic [31:0] loop_acq_image;
    logic [31:0] loop_track_image;
    logic [31:0] loop_time_image;
    logic [31:0] target_next;
    logic [31:0] loop_acq_next;
    logic [31:0] loop_track_next;
    logic [31:0] loop_time_next;
    logic [31:0] tap_next;

    assign target_next = (target_image & ~strobe_mask) | (axi_wdata & strobe_mask);
    assign loop_acq_next = (loop_acq_image & ~strobe_mask) | (axi_wdata & strobe_mask);
    assign loop_track_next = (loop_track_image & ~strobe_mask) | (axi_wdata & strobe_mask);
    assign loop_time_next = (loop_time_image & ~strobe_mask) | (axi_wdata & strobe_mask);
    assign tap_next = (write_merge_base & ~strobe_mask) | (axi_wdata & strobe_mask);

    assign target_image = {12'd0, target};
    assign loop_acq_image = loop_acq;
    assign loop_track_image = loop_track;
    assign loop_time_image = loop_time;

    logic [3:0] acq_kp;
    logic [3:0] acq_ki;
    logic [3:0] acq_kg;
    logic [3:0] track_kp;
    logic [3:0] track_ki;
    logic [3:0] track_kg;
    logic [7:0] zero_phase_pairs;
    logic [15:0] acquisition_pairs;

    assign loop_acq = {12'd0, acq_kg, 4'd0, acq_ki, 4'd0, acq_kp};
    assign loop_track = {12'd0, track_kg, 4'd0, track_ki, 4'd0, track_kp};
    assign loop_time = {8'd0, acquisition_pairs, zero_phase_pairs};

    always_ff @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            record_enable <= 1'b1;
            lms_enable <= 1'b0;
            target <= 20'h0FF11;
            acq_kp <= 4'hB;
            acq_ki <= 4'h4;
            acq_kg <= 4'h8;
            track_kp <= 4'hA;
            track_ki <= 4'h1;
            track_kg <= 4'h4;
            zero_phase_pairs <= 8'h20;
            acquisition_pairs <= 16'h00C0;
            mu <= 3'd0;
        end else if (write_fire) begin
            case (write_address)
                ADDRESS_CONTROL: begin
                    if (axi_wstrb[0]) begin
                        record_enable <= axi_wdata[0];
                        lms_enable <= axi_wdata[1];
                    end
                end
                ADDRESS_TARGET: begin
                    target <= target_next[19:0];
                end
                ADDRESS_LOOP_ACQ: begin
                    acq_kp <= loop_acq_next[3:0];
                    acq_ki <= loop_acq_next[11:8];
                    acq_kg <= loop_acq_next[19:16];
                end
                ADDRESS_LOOP_TRACK: begin
                    track_kp <= loop_track_next[3:0];
                    track_ki <= loop_track_next[11:8];
                    track_kg <= loop_track_next[19:16];
                end
                ADDRESS_LOOP_TIME: begin
                    zero_phase_pairs <= loop_time_next[7:0];
                    acquisition_pairs <= loop_time_next[23:8];
                end
                ADDRESS_LMS: begin
                    if (axi_wstrb[0]) begin
                        mu <= axi_wdata[2:0];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // REQUESTS TO THE CORE
    // Each request flips a toggle and leaves its payload stable until the
    // next write, at least two core cycles. The core compares the toggle
    // with its own copy at the next core edge.
    logic replay_write;
    logic clear_write;
    logic tap_write;

    assign replay_write = write_fire & (write_address == ADDRESS_CONTROL) & axi_wstrb[1] & axi_wdata[8];
    assign clear_write = write_fire & (write_address == ADDRESS_STATUS) & axi_wstrb[0] & (axi_wdata[2] | axi_wdata[3]);
    assign tap_write = write_fire & write_tap & (axi_wstrb[1:0] != 2'b00);

    always_ff @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            replay_toggle <= 1'b0;
            status_clear_toggle <= 1'b0;
            status_clear_mask <= 2'b00;
            tap_write_toggle <= 1'b0;
            tap_write_index <= 4'd0;
            tap_write_data <= 16'd0;
        end else begin
            if (replay_write) begin
                replay_toggle <= ~replay_toggle;
            end
            if (clear_write) begin
                status_clear_toggle <= ~status_clear_toggle;
                status_clear_mask <= axi_wdata[3:2];
            end
            if (tap_write) begin
                tap_write_toggle <= ~tap_write_toggle;
                tap_write_index <= write_tap_index;
                tap_write_data <= tap_next[15:0];
            end
        end
    end

    // READ DATA
    logic [9:0]  read_address;
    logic [31:0] read_value;

    assign read_address = axi_araddr[11:2];

    always_comb begin
        case (read_address)
            ADDRESS_ID: read_value = ID_VALUE;
            ADDRESS_CONTROL: read_value = {30'd0, lms_enable, record_enable};
            ADDRESS_STATUS: read_value = {4'd0, words, 12'd0, refused, full, replaying, recording};
            ADDRESS_LENGTH: read_value = {17'd0, length};
            ADDRESS_TARGET: read_value = target_image;
            ADDRESS_LOOP_ACQ: read_value = loop_acq_image;
            ADDRESS_LOOP_TRACK: read_value = loop_track_image;
            ADDRESS_LOOP_TIME: read_value = loop_time_image;
            ADDRESS_LMS: read_value = {29'd0, mu};
            ADDRESS_LOOP_STATE: read_value = {14'd0, loop_state, 2'd0, phy_gain, phy_phase};
            default: read_value = 32'd0;
        endcase
        for (int tap = 0; tap < FIR_TAPS; tap++) begin
            if (read_address == ADDRESS_TAP0 + 10'(tap)) begin
                read_value = {16'd0, tap_accumulators[16*tap +: 16]};
            end
        end
    end

    always_ff @(posedge reg_clk) begin
        if (read_fire) begin
            axi_rdata <= read_value;
        end
    end

endmodule
