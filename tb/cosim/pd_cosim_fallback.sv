// Co-simulation top level of the fallback image, with the FIFO chip, the flash and the PHYs' management.
`timescale 1ns/1ps
module pd_cosim_fallback;
  `include "pd_tb_fallback_board.svh"

  // MODELS
  int bridge_errors;

  pd_cosim_fifo u_bridge (.*, .check_en(1'b1), .cyc(64'd0), .trace_fd(0), .errors(bridge_errors));

  // The fallback has no engine to drain, so a finish ends the run at once.
  always @(posedge u_bridge.finish_request) begin
    $display("pd_cosim_fallback: run complete, %0d bridge, %0d flash errors", bridge_errors, flash_violations);
    $finish;
  end

  // CO-SIMULATION ACCESS
  // Frames, tool-port counts and the SRAM window do not exist in this image.
  export "DPI-C" function cosim_mdio_register;
  export "DPI-C" function cosim_set_sram_window;
  export "DPI-C" function cosim_add_frame;
  export "DPI-C" function cosim_tool_count;
  export "DPI-C" function cosim_model_errors;

  function automatic int cosim_mdio_register(input int phy, input int index);
    logic [4:0] r;
    r = index[4:0];
    case (phy)
      0: return int'(g_mdio[0].u_phy.registers[r]);
      1: return int'(g_mdio[1].u_phy.registers[r]);
      2: return int'(g_mdio[2].u_phy.registers[r]);
      3: return int'(g_mdio[3].u_phy.registers[r]);
      4: return int'(g_mdio[4].u_phy.registers[r]);
      5: return int'(g_mdio[5].u_phy.registers[r]);
      default: return -1;
    endcase
  endfunction

  function automatic void cosim_set_sram_window(input real early_ns, input real late_ns);
  endfunction

  function automatic int cosim_add_frame(input int phy, input int length);
    return -1;
  endfunction

  function automatic longint cosim_tool_count(input int phy, input int which);
    return -1;
  endfunction

  function automatic int cosim_model_errors();
    int sum;
    sum = bridge_errors + flash_violations;
    for (int p = 0; p < 6; p++)
      sum += mdio_violations[p];
    return sum;
  endfunction
endmodule
