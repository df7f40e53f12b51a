// AHB-Lite register port: slave and bridge on hclk, bridge and registers on clk.
module iex_ahb (
  // CORE DOMAIN
  input  logic        clk,
  input  logic        reset,
  output logic        cache_enable,
  output logic        parity_check_enable,
  output logic        parity_inject_armed,
  input  logic        parity_inject_done,
  input  logic        parity_error_valid,
  input  logic [1:0]  parity_error_way,
  input  logic        status_walk_busy,
  input  logic        status_miss_busy,
  input  logic        status_tlb_busy,

  // AHB DOMAIN
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp
);

  logic        launch;
  logic        launch_write;
  logic [2:0]  launch_address;
  logic [2:0]  launch_write_data;
  logic        ready;
  logic        core_in_reset;
  logic        done;
  logic [15:0] read_data;

  logic        request_toggle;
  logic        request_write;
  logic [2:0]  request_address;
  logic [2:0]  request_write_data;
  logic        hclk_reset_request;
  logic        hclk_reset_echo;
  logic        acknowledge_toggle;
  logic [15:0] core_read_data;
  logic        core_reset_request;
  logic        core_reset_echo;

  logic        register_write;
  logic [2:0]  register_address;
  logic [2:0]  register_write_data;
  logic [15:0] register_read_data;

  // AHB CLOCK
  iex_ahb_slave u_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .launch            (launch),
    .launch_write      (launch_write),
    .launch_address    (launch_address),
    .launch_write_data (launch_write_data),
    .ready             (ready),
    .core_in_reset     (core_in_reset),
    .done              (done),
    .read_data         (read_data)
  );

  iex_ahb_bridge_hclk u_bridge_hclk (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .launch             (launch),
    .launch_write       (launch_write),
    .launch_address     (launch_address),
    .launch_write_data  (launch_write_data),
    .ready              (ready),
    .core_in_reset      (core_in_reset),
    .done               (done),
    .read_data          (read_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .reset_request      (hclk_reset_request),
    .reset_echo         (hclk_reset_echo),
    .acknowledge_toggle (acknowledge_toggle),
    .core_read_data     (core_read_data),
    .core_reset_request (core_reset_request),
    .core_reset_echo    (core_reset_echo)
  );

  // CORE CLOCK
  iex_ahb_bridge_core u_bridge_core (
    .clk                 (clk),
    .reset               (reset),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .hclk_reset_request  (hclk_reset_request),
    .hclk_reset_echo     (hclk_reset_echo),
    .acknowledge_toggle  (acknowledge_toggle),
    .read_data           (core_read_data),
    .reset_request       (core_reset_request),
    .reset_echo          (core_reset_echo),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  iex_config_regs u_config (
    .clk                 (clk),
    .reset               (reset),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .cache_enable        (cache_enable),
    .parity_check_enable (parity_check_enable),
    .parity_inject_armed (parity_inject_armed),
    .parity_inject_done  (parity_inject_done),
    .parity_error_valid  (parity_error_valid),
    .parity_error_way    (parity_error_way),
    .status_walk_busy    (status_walk_busy),
    .status_miss_busy    (status_miss_busy),
    .status_tlb_busy     (status_tlb_busy)
  );

endmodule
