// Record store

module ecr_record_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         read_valid,
    input  logic [9:0]   read_slot,
    input  logic         write_valid,
    input  logic [9:0]   write_slot,
    input  logic [255:0] write_data,
    output logic         hold,
    output logic [255:0] read_data,
    output logic         count_record_read
);

    logic [3:0]   read_bank;
    logic [3:0]   write_bank;
    logic [3:0]   enable;
    logic [3:0]   write;
    logic [7:0]   address [4];
    logic [127:0] low_data [4];
    logic [127:0] high_data [4];
    logic [1:0]   last_bank;

    // Let the walk read win its bank over the append write
    assign hold = read_valid && write_valid && read_slot[1:0] == write_slot[1:0];

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign read_bank[bank] = read_valid && read_slot[1:0] == bank;
        assign write_bank[bank] = write_valid && write_slot[1:0] == bank;
        assign enable[bank] = read_bank[bank] || write_bank[bank];
        assign write[bank] = write_bank[bank] && !read_bank[bank];
        assign address[bank] = read_bank[bank] ? read_slot[9:2] : write_slot[9:2];

        ecr_sram_record u_low (
            .clk        (clk),
            .enable     (enable[bank]),
            .write      (write[bank]),
            .address    (address[bank]),
            .write_data (write_data[127:0]),
            .read_data  (low_data[bank])
        );

        ecr_sram_record u_high (
            .clk        (clk),
            .enable     (enable[bank]),
            .write      (write[bank]),
            .address    (address[bank]),
            .write_data (write_data[255:128]),
            .read_data  (high_data[bank])
        );
    end

    // Remember the bank of the last read
    always_ff @(posedge clk) begin
        if (read_valid) begin
            last_bank <= read_slot[1:0];
        end
    end

    assign read_data = {high_data[last_bank], low_data[last_bank]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_record_read <= 1'b0;
        end else begin
            count_record_read <= read_valid;
        end
    end

endmodule
