// ============================================================================
// ece_tb_apb.sv
// APB3 master for the register port
// ============================================================================

module ece_tb_apb
  import ece_tb_ref_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_armed,
  input  logic        apb_in_reset,

  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);

  // --------------------------------------------------------------------------
  // State read and set by the test
  // --------------------------------------------------------------------------

  bit      abandon      = 1'b0;   // ends the access in flight without a response
  bit      in_access    = 1'b0;   // access phase under way
  realtime setup_time   = 0.0;
  realtime access_time  = 0.0;
  realtime done_time    = 0.0;
  int      accesses     = 0;
  int      wait_max     = 0;

  initial begin
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
  end

  // The slave never answers while its domain is in reset
  always @(posedge pclk) begin
    if (apb_armed && apb_in_reset)
      check(!apb_ready, "apb_ready high while the APB domain is in reset");
  end

  // --------------------------------------------------------------------------
  // Posted accesses, served in order with their expected response
  // --------------------------------------------------------------------------

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit        refused;     // slverr expected
    bit        either;      // slverr or a normal completion
    bit        compare;     // read data compared under mask
    bit [31:0] want;
    bit [31:0] mask;
    string     what;
  } command_t;

  command_t  commands[$];
  int        posted      = 0;
  int        served      = 0;
  bit [31:0] last_rdata  = '0;
  bit        last_slverr = 1'b0;

  function automatic int post(bit write, bit [11:0] addr, bit [31:0] wdata, bit refused,
                              bit compare, bit [31:0] want, bit [31:0] mask, string what,
                              bit either = 1'b0);
    command_t command;
    command.write   = write;
    command.addr    = addr;
    command.wdata   = wdata;
    command.refused = refused;
    command.either  = either;
    command.compare = compare;
    command.want    = want;
    command.mask    = mask;
    command.what    = what;
    commands.push_back(command);
    posted++;
    return posted;
  endfunction

  initial begin : server
    command_t  command;
    bit [31:0] rdata;
    bit        slverr;
    bit        completed;
    forever begin
      wait (commands.size() > 0);
      command = commands.pop_front();
      access(command.write, command.addr, command.wdata, rdata, slverr, completed);
      if (!completed)
        fail($sformatf("%s: APB access to %03h did not complete", command.what, command.addr));
      else if (slverr != command.refused && !command.either)
        fail($sformatf("%s: %s of %03h %s", command.what, command.write ? "write" : "read", command.addr,
                       slverr ? "answered with an error" : "was not refused"));
      else if (command.compare && !slverr && ((rdata ^ command.want) & command.mask) != '0)
        fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", command.what, command.addr,
                       rdata, command.want, command.mask));
      checks++;
      last_rdata  = rdata;
      last_slverr = slverr;
      served++;
    end
  end

  // --------------------------------------------------------------------------
  // One access, whose setup phase starts at the coming edge
  // --------------------------------------------------------------------------

  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit slverr, output bit completed);
    int waited;
    completed = 1'b0;
    rdata     = '0;
    slverr    = 1'b0;

    @(posedge pclk);
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= write;
    apb_addr   <= addr;
    apb_wdata  <= write ? wdata : 32'($urandom);
    setup_time  = $realtime;

    @(posedge pclk);
    apb_enable <= 1'b1;
    access_time = $realtime;
    in_access   = 1'b1;

    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_ready && !abandon) begin
        rdata     = apb_rdata;
        slverr    = apb_slverr;
        completed = 1'b1;
        break;
      end
      if (abandon)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %03h got no apb_ready in 400 cycles", addr));
        break;
      end
    end
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
    in_access   = 1'b0;
    done_time   = $realtime;
    accesses++;
    if (waited > wait_max)
      wait_max = waited;
  endtask

endmodule
