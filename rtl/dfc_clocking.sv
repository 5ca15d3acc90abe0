// Clock generation, edge clock start-up and per-domain resets.
//
// The radio PLL doubles the forwarded clock to the 245.76 MHz capture edge
// clock, shifted by RADIO_PHASE_STEPS eighths of a VCO period, and the local
// PLL builds the local edge clock and the loop clock from the reference. After
// each PLL locks, a sequencer on loop_clk stops its edge clock, pulses the DDR
// and CLKDIVF resets and restarts it, so that the divided clock and the DDR
// cells start in step. Every domain reset is asserted asynchronously and
// released on its own clock once its clock is known good.
module dfc_clocking #(
    parameter int RADIO_PHASE_STEPS = 4,
    parameter int START_STEP = 8
) (
    input  logic radio_clk,
    input  logic ref_clk,
    input  logic reset_n,
    input  logic radio_reset_request,
    input  logic loop_reset_request,

    output logic radio_eclk,
    output logic radio_sclk,
    output logic radio_pll_lock,
    output logic radio_ddr_rst,
    output logic radio_rst,

    output logic local_eclk,
    output logic local_clk,
    output logic local_pll_lock,
    output logic local_ddr_rst,
    output logic local_rst,

    output logic loop_clk,
    output logic loop_rst
);

    // PLL settings, frequencies in kHz
    localparam int RADIO_INPUT_KHZ = 122_880;
    localparam int RADIO_CLKI_DIV = 1;
    localparam int RADIO_CLKFB_DIV = 2;
    localparam int RADIO_CLKOP_DIV = 2;
    localparam int RADIO_CLKOS_DIV = 2;

    localparam int LOCAL_INPUT_KHZ = 30_720;
    localparam int LOCAL_CLKI_DIV = 1;
    localparam int LOCAL_CLKFB_DIV = 8;
    localparam int LOCAL_CLKOP_DIV = 2;
    localparam int LOCAL_CLKOS_DIV = 8;

    localparam int RADIO_PFD_KHZ = RADIO_INPUT_KHZ / RADIO_CLKI_DIV;
    localparam int RADIO_VCO_KHZ = RADIO_PFD_KHZ * RADIO_CLKFB_DIV * RADIO_CLKOP_DIV;
    localparam int LOCAL_PFD_KHZ = LOCAL_INPUT_KHZ / LOCAL_CLKI_DIV;
    localparam int LOCAL_VCO_KHZ = LOCAL_PFD_KHZ * LOCAL_CLKFB_DIV * LOCAL_CLKOP_DIV;

    // EHXPLLL limits as the Trellis PLL calculator encodes them
    if (RADIO_PFD_KHZ < 3_125 || RADIO_PFD_KHZ > 400_000 ||
        LOCAL_PFD_KHZ < 3_125 || LOCAL_PFD_KHZ > 400_000) begin : pfd_check
        $error("PLL phase detector frequency outside 3.125 to 400 MHz");
    end
    if (RADIO_VCO_KHZ < 400_000 || RADIO_VCO_KHZ > 800_000 ||
        LOCAL_VCO_KHZ < 400_000 || LOCAL_VCO_KHZ > 800_000) begin : vco_check
        $error("PLL VCO frequency outside 400 to 800 MHz");
    end
    if (RADIO_VCO_KHZ / RADIO_CLKOS_DIV != 245_760 || LOCAL_VCO_KHZ / LOCAL_CLKOP_DIV != 245_760 ||
        LOCAL_VCO_KHZ / LOCAL_CLKOS_DIV != 61_440) begin : output_check
        $error("PLL outputs are not 245.76 and 61.44 MHz");
    end
    if (RADIO_PHASE_STEPS < 0 || RADIO_PHASE_STEPS >= 8 * RADIO_CLKOS_DIV) begin : phase_check
        $error("RADIO_PHASE_STEPS outside one edge clock period");
    end

    // Radio PLL
    // verilator lint_off PINCONNECTEMPTY
    logic radio_feedback;
    logic radio_capture;

    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV    (RADIO_CLKI_DIV),
        .CLKFB_DIV   (RADIO_CLKFB_DIV),
        .FEEDBK_PATH ("INT_OP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV   (RADIO_CLKOP_DIV),
        .CLKOP_CPHASE(0),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV   (RADIO_CLKOS_DIV),
        .CLKOS_CPHASE(RADIO_PHASE_STEPS / 8),
        .CLKOS_FPHASE(RADIO_PHASE_STEPS % 8)
    ) radio_pll (
        .CLKI        (radio_clk),
        .CLKFB       (radio_feedback),
        .PHASESEL1   (1'b0),
        .PHASESEL0   (1'b0),
        .PHASEDIR    (1'b0),
        .PHASESTEP   (1'b0),
        .PHASELOADREG(1'b0),
        .STDBY       (1'b0),
        .PLLWAKESYNC (1'b0),
        .RST         (1'b0),
        .ENCLKOP     (1'b0),
        .ENCLKOS     (1'b0),
        .ENCLKOS2    (1'b0),
        .ENCLKOS3    (1'b0),
        .CLKOP       (),
        .CLKOS       (radio_capture),
        .CLKOS2      (),
        .CLKOS3      (),
        .LOCK        (radio_pll_lock),
        .INTLOCK     (),
        .REFCLK      (),
        .CLKINTFB    (radio_feedback)
    );

    // Local PLL
    logic local_feedback;
    logic local_edge;

    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .CLKI_DIV     (LOCAL_CLKI_DIV),
        .CLKFB_DIV    (LOCAL_CLKFB_DIV),
        .FEEDBK_PATH  ("INT_OP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (LOCAL_CLKOP_DIV),
        .CLKOP_CPHASE (0),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (LOCAL_CLKOS_DIV),
        .CLKOS_CPHASE (0),
        .CLKOS_FPHASE (0)
    ) local_pll (
        .CLKI        (ref_clk),
        .CLKFB       (local_feedback),
        .PHASESEL1   (1'b0),
        .PHASESEL0   (1'b0),
        .PHASEDIR    (1'b0),
        .PHASESTEP   (1'b0),
        .PHASELOADREG(1'b0),
        .STDBY       (1'b0),
        .PLLWAKESYNC (1'b0),
        .RST         (1'b0),
        .ENCLKOP     (1'b0),
        .ENCLKOS     (1'b0),
        .ENCLKOS2    (1'b0),
        .ENCLKOS3    (1'b0),
        .CLKOP       (local_edge),
        .CLKOS       (loop_clk),
        .CLKOS2      (),
        .CLKOS3      (),
        .LOCK        (local_pll_lock),
        .INTLOCK     (),
        .REFCLK      (),
        .CLKINTFB    (local_feedback)
    );

    // verilator lint_on PINCONNECTEMPTY

    // Edge clocks and dividers
    logic radio_stop;
    logic local_stop;

    ECLKSYNCB radio_edge_sync (
        .ECLKI(radio_capture),
        .STOP (radio_stop),
        .ECLKO(radio_eclk)
    );

    CLKDIVF #(.DIV("2.0")) radio_divider (
        .CLKI   (radio_eclk),
        .RST    (radio_ddr_rst),
        .ALIGNWD(1'b0),
        .CDIVX  (radio_sclk)
    );

    ECLKSYNCB local_edge_sync (
        .ECLKI(local_edge),
        .STOP (local_stop),
        .ECLKO(local_eclk)
    );

    CLKDIVF #(.DIV("2.0")) local_divider (
        .CLKI   (local_eclk),
        .RST    (local_ddr_rst),
        .ALIGNWD(1'b0),
        .CDIVX  (local_clk)
    );

    // Start-up sequencer reset, on loop_clk
    logic sequencer_rst;

    reset_sync sequencer_reset (
        .clk (loop_clk),
        .arst(!reset_n || !local_pll_lock),
        .rst (sequencer_rst)
    );

    logic [1:0] lock_synced;

    sync_level #(.WIDTH(2)) lock_level (
        .clk   (loop_clk),
        .level ({local_pll_lock, radio_pll_lock}),
        .synced(lock_synced)
    );

    // Edge clock start-up, index 0 radio and 1 local
    typedef enum logic [2:0] {
        WAIT_LOCK,
        STOP_CLOCK,
        RESET_DIVIDER,
        RELEASE_DIVIDER,
        READY
    } start_state_t;

    localparam int STEP_BITS = $clog2(START_STEP + 1);

    // verilator lint_off PROCASSINIT
    logic [1:0] stop = '1;
    logic [1:0] ddr_reset = '1;
    logic [1:0] ready = '0;
    // verilator lint_on PROCASSINIT

    for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : start
        // verilator lint_off PROCASSINIT
        start_state_t state = WAIT_LOCK;
        logic [STEP_BITS-1:0] count = '0;
        // verilator lint_on PROCASSINIT

        always_ff @(posedge loop_clk) begin
            if (sequencer_rst || !lock_synced[edge_index]) begin
                state <= WAIT_LOCK;
                count <= '0;
                stop[edge_index] <= 1'b1;
                ddr_reset[edge_index] <= 1'b1;
                ready[edge_index] <= 1'b0;
            end else if (count != START_STEP[STEP_BITS-1:0]) begin
                count <= count + 1'b1;
            end else begin
                count <= '0;
                case (state)
                    WAIT_LOCK: begin
                        state <= STOP_CLOCK;
                    end
                    STOP_CLOCK: begin
                        state <= RESET_DIVIDER;
                    end
                    RESET_DIVIDER: begin
                        ddr_reset[edge_index] <= 1'b0;
                        state <= RELEASE_DIVIDER;
                    end
                    RELEASE_DIVIDER: begin
                        stop[edge_index] <= 1'b0;
                        state <= READY;
                    end
                    default: begin
                        ready[edge_index] <= 1'b1;
                    end
                endcase
            end
        end
    end

    assign radio_stop = stop[0];
    assign radio_ddr_rst = ddr_reset[0];
    assign local_stop = stop[1];
    assign local_ddr_rst = ddr_reset[1];

    // Domain resets
    reset_sync local_reset (
        .clk (local_clk),
        .arst(!reset_n || !local_pll_lock || !ready[1]),
        .rst (local_rst)
    );

    reset_sync loop_reset (
        .clk (loop_clk),
        .arst(local_rst || loop_reset_request),
        .rst (loop_rst)
    );

    reset_sync radio_reset (
        .clk (radio_sclk),
        .arst(!reset_n || !radio_pll_lock || !ready[0] || radio_reset_request),
        .rst (radio_rst)
    );

endmodule
