// Stand-in for dfc_top that records the radio lanes and replays a prepared baseband link

module link_loopback (
    input  logic radio_clk,
    input  logic [3:0] radio_data,
    input  logic radio_frame,
    output logic bb_clk,
    output logic [2:0] bb_data,
    output logic bb_frame,
    input  logic ref_clk,
    input  logic reset_n,
    input  logic spi_sck,
    input  logic spi_cs_n,
    input  logic spi_mosi,
    output logic spi_miso,
    output logic irq_n
);
    timeunit 1ns;
    timeprecision 1ps;

    localparam real LOCAL_NS = 1000.0 / 122.88;
    localparam real BIT_NS = LOCAL_NS / 4.0;

    string loopback;
    string path;
    integer capture;
    integer events;
    integer slots;
    integer spi_capture;

    assign irq_n = 1'b1;

    // Local clock, free running from 0.5 ns

    logic local_clk = 1'b0;
    integer local_count = 0;

    initial begin : clock
        integer edge_number;
        edge_number = 0;
        forever begin
            if (0.5 + edge_number * LOCAL_NS > $realtime)
                #(0.5 + edge_number * LOCAL_NS - $realtime);
            local_clk = 1'b1;
            #(LOCAL_NS / 2.0);
            local_clk = 1'b0;
            edge_number = edge_number + 1;
        end
    end

    // Radio capture, one line of five lane groups per radio clock

    initial begin
        if (!$value$plusargs("loopback=%s", loopback))
            $fatal(1, "+loopback=DIR is required");
        path = {loopback, "/capture.txt"};
        capture = $fopen(path, "w");
        path = {loopback, "/events.txt"};
        events = $fopen(path, "r");
        path = {loopback, "/slots.txt"};
        slots = $fopen(path, "r");
        path = {loopback, "/spi_capture.txt"};
        spi_capture = $fopen(path, "w");
        if (capture == 0 || events == 0 || slots == 0 || spi_capture == 0)
            $fatal(1, "loopback files missing in %0s", loopback);
    end

    always @(posedge radio_clk) begin : radio_capture
        reg [15:0] data;
        reg [3:0] frame;
        integer b;
        #(BIT_NS / 2.0);
        for (b = 0; b < 4; b = b + 1) begin
            data[15 - b] = radio_data[0];
            data[11 - b] = radio_data[1];
            data[7 - b] = radio_data[2];
            data[3 - b] = radio_data[3];
            frame[3 - b] = radio_frame;
            if (b < 3)
                #(BIT_NS);
        end
        $fwrite(capture, "%h %h %h %h %h\n", data[15:12], data[11:8], data[7:4], data[3:0], frame);
        $fflush(capture);
    end

    // SPI slave, mode 0, with a register array that answers reads

    reg [31:0] registers [0:32767];
    reg [55:0] spi_shift = 56'd0;
    reg [31:0] spi_out = 32'd0;
    integer spi_cycle = 0;
    logic miso = 1'b0;

    assign spi_miso = spi_cs_n ? 1'bz : miso;

    initial begin : register_reset
        integer i;
        for (i = 0; i < 32768; i = i + 1)
            registers[i] = 32'd0;
        registers[0] = 32'hCA7ADFC0;
    end

    always @(negedge spi_cs_n) begin
        spi_cycle = 0;
        miso = 1'b0;
    end

    always @(posedge spi_sck) if (!spi_cs_n) begin
        spi_shift = {spi_shift[54:0], spi_mosi};
        spi_cycle = spi_cycle + 1;
        if (spi_cycle == 16 && spi_shift[15]) begin
            spi_out = registers[spi_shift[14:0]];
            $fwrite(spi_capture, "R %04h %0t\n", spi_shift[14:0], $realtime);
        end
        if (spi_cycle == 48 && !spi_shift[47]) begin
            if (spi_shift[46:32] != 15'd0)
                registers[spi_shift[46:32]] = spi_shift[31:0];
            $fwrite(spi_capture, "W %04h %08h %0t\n", spi_shift[46:32], spi_shift[31:0], $realtime);
        end
    end

    always @(negedge spi_sck) if (!spi_cs_n) begin
        if (spi_cycle >= 24 && spi_cycle < 56 && spi_shift[spi_cycle - 1])
            miso = spi_out[55 - spi_cycle];
        else
            miso = 1'b0;
    end

    // Symbol events and link starts at the clocks in the playback files

    logic symbol_event = 1'b0;
    logic link_start = 1'b0;
    integer next_event = -1;
    integer next_slot = -1;
    integer slot_group = -1;

    function automatic integer read_clock(input integer handle);
        integer value;
        read_clock = -1;
        if ($fscanf(handle, "%d", value) == 1)
            read_clock = value;
    endfunction

    initial begin
        #0;
        next_event = read_clock(events);
        next_slot = read_clock(slots);
    end

    // The group goes out from the clock after link_start, like an output cell
    // that registers its data inputs.
    logic [11:0] group = 12'd0;
    logic [3:0] frame_group = 4'd0;
    logic [11:0] out_group = 12'd0;
    logic [3:0] out_frame = 4'd0;

    always @(posedge local_clk) begin : playback
        integer value;
        reg [15:0] word;
        local_count = local_count + 1;
        symbol_event <= (local_count == next_event);
        if (local_count == next_event)
            next_event = read_clock(events);

        link_start <= (local_count == next_slot);
        if (local_count == next_slot) begin
            slot_group = 0;
            next_slot = -1;
        end
        if (slot_group >= 0) begin
            if ($fscanf(slots, "%h", value) != 1)
                $fatal(1, "slots.txt ends inside a slot");
            word = value;
            group <= word[15:4];
            frame_group <= word[3:0];
            slot_group = slot_group + 1;
            if (slot_group == 6408) begin
                slot_group = -1;
                next_slot = read_clock(slots);
            end
        end else begin
            group <= 12'd0;
            frame_group <= 4'd0;
        end
        out_group <= group;
        out_frame <= frame_group;
    end

    initial begin : serializer
        integer b;
        reg [11:0] data;
        reg [3:0] frame;
        bb_clk = 1'b0;
        bb_data = 3'b0;
        bb_frame = 1'b0;
        forever begin
            @(posedge local_clk);
            data = out_group;
            frame = out_frame;
            for (b = 0; b < 4; b = b + 1) begin
                bb_clk = (b < 2);
                bb_data[0] = data[11 - b];
                bb_data[1] = data[7 - b];
                bb_data[2] = data[3 - b];
                bb_frame = frame[3 - b];
                if (b < 3)
                    #(BIT_NS);
            end
        end
    end
endmodule
