// Power monitor case bench

`timescale 1ns/1ps

module power_monitor_tb;

    logic       stretch;
    logic       clock;
    logic [7:0] record_enable;
    logic [7:0] record_write;
    logic [3:0] table_read_enable;
    logic [3:0] table_write_enable;
    logic [7:0] tile_clock;
    string      event_name;

    ecr_power_monitor u_monitor (
        .stretch            (stretch),
        .record_clock       ({8{clock}}),
        .record_enable      (record_enable),
        .record_write       (record_write),
        .table_read_clock   ({4{clock}}),
        .table_read_enable  (table_read_enable),
        .table_write_clock  ({4{clock}}),
        .table_write_enable (table_write_enable),
        .tile_clock         (tile_clock)
    );

    // Run a clock of 1 ns
    initial begin
        clock = 0;
        forever #0.5 clock = !clock;
    end

    // Open a stretch of 20 cycles with one event of the chosen kind inside it
    // The event's signals change just after a rising edge, as flop outputs do.
    initial begin
        event_name = "none";
        void'($value$plusargs("event=%s", event_name));
        stretch = 0;
        record_enable = '0;
        record_write = '0;
        table_read_enable = '0;
        table_write_enable = '0;
        tile_clock = '0;
        repeat (3) @(posedge clock);
        stretch = 1;
        repeat (8) @(posedge clock);
        case (event_name)
            "record_read": record_enable[5] = 1;
            "record_write": begin
                record_enable[2] = 1;
                record_write[2] = 1;
            end
            "table_write": table_write_enable[1] = 1;
            "tile_clock": tile_clock[3] = 1;
            default: ;
        endcase
        @(posedge clock);
        record_enable = '0;
        record_write = '0;
        table_write_enable = '0;
        tile_clock = '0;
        repeat (10) @(posedge clock);
        stretch = 0;
        repeat (2) @(posedge clock);
        $finish;
    end

endmodule
