// Toggle handshake cells under resets on either side
module cdc_tb;
    timeunit 1ns;
    timeprecision 1ps;

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // Sender on 122.88 MHz, receiver on a slightly slow 61.44 MHz
    logic send_clk = 1'b0;
    logic receive_clk = 1'b0;

    always #(1000.0 / 122.88 / 2.0) send_clk = !send_clk;
    always #(1000.0 / 61.43 / 2.0) receive_clk = !receive_clk;

    logic send_rst = 1'b1;
    logic receive_rst = 1'b1;
    logic send = 1'b0;
    logic toggle, busy, pulse, seen;

    cdc_toggle_send sender (
        .clk        (send_clk),
        .rst        (send_rst),
        .send       (send),
        .acknowledge(seen),
        .toggle     (toggle),
        .busy       (busy)
    );

    toggle_sync receiver (
        .clk   (receive_clk),
        .rst   (receive_rst),
        .toggle(toggle),
        .pulse (pulse),
        .seen  (seen)
    );

    // Mailbox, held through the sender's reset
    logic [15:0] mailbox = '0;
    logic [15:0] next_number = 16'd1;
    real sent_time [0:4095];

    always @(posedge send_clk)
        if (!send_rst && send && !busy) begin
            mailbox <= next_number;
            sent_time[next_number] = $realtime;
            next_number <= next_number + 16'd1;
        end

    // Receiver bookkeeping
    logic [15:0] last_received = '0;
    integer received = 0, dropped = 0, pulses_in_reset = 0;
    real reset_start = 0.0, reset_end = 0.0;
    integer number;

    always @(posedge receive_rst) reset_start = $realtime;
    always @(negedge receive_rst) reset_end = $realtime;

    always @(posedge receive_clk) begin
        if (receive_rst && pulse)
            pulses_in_reset = pulses_in_reset + 1;
        if (pulse) begin
            check(mailbox > last_received, "no transfer delivered twice or out of order");
            for (number = last_received + 1; number < mailbox; number = number + 1) begin
                dropped = dropped + 1;
                check(sent_time[number] > reset_start - 100.0 && sent_time[number] < reset_end,
                      "a transfer is dropped only across a receiver reset");
            end
            last_received = mailbox;
            received = received + 1;
        end
    end

    // Sender never waits long for an acknowledge
    integer busy_cycles = 0;

    always @(posedge send_clk) begin
        busy_cycles = busy ? busy_cycles + 1 : 0;
        check(busy_cycles < 20, "sender acknowledged within 20 clocks");
    end

    integer burst, first_number, first_cycle_sends = 0;
    logic was_busy;

    // Stimulus changes on falling edges, away from the sampling edges.
    initial begin
        repeat (4) @(negedge receive_clk);
        receive_rst = 1'b0;
        @(negedge send_clk);
        send_rst = 1'b0;
        send = 1'b1;

        // Steady traffic
        repeat (600) @(negedge send_clk);
        check(received > 50, "transfers flow");

        // Receiver resets in mid-traffic, at several phases
        for (burst = 0; burst < 8; burst = burst + 1) begin
            repeat (37 + burst) @(negedge send_clk);
            @(negedge receive_clk);
            receive_rst = 1'b1;
            repeat (3 + burst % 3) @(negedge receive_clk);
            receive_rst = 1'b0;
        end
        repeat (200) @(negedge send_clk);

        // Sender resets in mid-traffic and sends in its first clock after reset
        for (burst = 0; burst < 8; burst = burst + 1) begin
            repeat (29 + 3 * burst) @(negedge send_clk);
            send_rst = 1'b1;
            repeat (2 + burst % 4) @(negedge send_clk);
            send_rst = 1'b0;
            was_busy = busy;
            first_number = next_number;
            @(posedge send_clk);
            #0.1;
            check(was_busy || next_number == first_number + 1, "sender takes a send in its first clock after reset");
            if (!was_busy)
                first_cycle_sends = first_cycle_sends + 1;
        end
        check(first_cycle_sends > 0, "a send fell in the first clock after a sender reset");

        // Receiver resets while idle, with the far toggle at 0 and at 1
        for (burst = 0; burst < 2; burst = burst + 1) begin
            @(negedge send_clk);
            send = 1'b1;
            @(negedge send_clk);
            send = 1'b0;
            repeat (40) @(negedge send_clk);
            first_number = received;
            @(negedge receive_clk);
            receive_rst = 1'b1;
            repeat (4) @(negedge receive_clk);
            receive_rst = 1'b0;
            repeat (20) @(negedge receive_clk);
            check(received == first_number, "no transfer replayed after an idle receiver reset");
        end

        // Receiver takes a transfer that arrives in its first clock after reset
        @(negedge send_clk);
        send = 1'b0;
        repeat (40) @(negedge send_clk);
        @(negedge receive_clk);
        receive_rst = 1'b1;
        repeat (3) @(negedge receive_clk);
        @(negedge send_clk);
        send = 1'b1;
        @(negedge send_clk);
        send = 1'b0;
        @(negedge receive_clk);
        receive_rst = 1'b0;
        repeat (20) @(negedge receive_clk);
        check(last_received == next_number - 1, "transfer arriving as the receiver leaves reset is delivered");

        check(pulses_in_reset == 0, "no pulse while the receiver is in reset");
        check(!busy, "sender idle at the end");
        $display("cdc_tb: %0d sent, %0d received, %0d dropped across receiver resets",
                 next_number - 1, received, dropped);
        check(received + dropped == next_number - 1, "every transfer delivered or dropped once");
        if (errors != 0)
            $fatal(1, "cdc_tb: %0d checks failed", errors);
        $display("PASS cdc_tb");
        $finish;
    end
endmodule
