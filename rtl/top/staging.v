// -----------------------------------------------------------------------------
// staging.v
// B entry and row pointer staging SRAMs
// -----------------------------------------------------------------------------

module staging (
    input  wire         clk,

    // entry load, one beat at one address of all four
    input  wire         entry_write,
    input  wire [7:0]   entry_write_address,
    input  wire [255:0] entry_write_data,

    // entry read, one address per SRAM
    input  wire [3:0]   entry_read,
    input  wire [31:0]  entry_read_address,
    output wire [255:0] entry_read_data,

    // pointer load, one pointer into each SRAM
    input  wire         pointer_write,
    input  wire [7:0]   pointer_write_address,
    input  wire [10:0]  pointer_write_data0,
    input  wire [10:0]  pointer_write_data1,

    // pointer read, start and end of one row
    input  wire         pointer_read,
    input  wire [7:0]   pointer_read_address0,
    input  wire [7:0]   pointer_read_address1,
    output wire [31:0]  pointer_read_data0,
    output wire [31:0]  pointer_read_data1
);

    // entry e in SRAM e mod 4 at address e div 4
    sram_256x64 u_entry_ram0 (
        .clk        (clk),
        .enable     (entry_write | entry_read[0]),
        .write      (entry_write),
        .address    (entry_write ? entry_write_address : entry_read_address[7:0]),
        .write_data (entry_write_data[63:0]),
        .read_data  (entry_read_data[63:0])
    );

    sram_256x64 u_entry_ram1 (
        .clk        (clk),
        .enable     (entry_write | entry_read[1]),
        .write      (entry_write),
        .address    (entry_write ? entry_write_address : entry_read_address[15:8]),
        .write_data (entry_write_data[127:64]),
        .read_data  (entry_read_data[127:64])
    );

    sram_256x64 u_entry_ram2 (
        .clk        (clk),
        .enable     (entry_write | entry_read[2]),
        .write      (entry_write),
        .address    (entry_write ? entry_write_address : entry_read_address[23:16]),
        .write_data (entry_write_data[191:128]),
        .read_data  (entry_read_data[191:128])
    );

    sram_256x64 u_entry_ram3 (
        .clk        (clk),
        .enable     (entry_write | entry_read[3]),
        .write      (entry_write),
        .address    (entry_write ? entry_write_address : entry_read_address[31:24]),
        .write_data (entry_write_data[255:192]),
        .read_data  (entry_read_data[255:192])
    );

    // pointer p in SRAM p mod 2 at address p div 2
    sram_256x32 u_pointer_ram0 (
        .clk        (clk),
        .enable     (pointer_write | pointer_read),
        .write      (pointer_write),
        .address    (pointer_write ? pointer_write_address : pointer_read_address0),
        .write_data ({21'd0, pointer_write_data0}),
        .read_data  (pointer_read_data0)
    );

    sram_256x32 u_pointer_ram1 (
        .clk        (clk),
        .enable     (pointer_write | pointer_read),
        .write      (pointer_write),
        .address    (pointer_write ? pointer_write_address : pointer_read_address1),
        .write_data ({21'd0, pointer_write_data1}),
        .read_data  (pointer_read_data1)
    );

endmodule
