  // CO-SIMULATION ACCESS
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

  // capture edges referred to the SRAM pins, through the RTL's input pad delay
  localparam real PAD_IN_NS = 0.95;

  always @(posedge dut.clk_sram_cap) begin
    g_sram[0].u_sram.capture_pin = $realtime - PAD_IN_NS;
    g_sram[1].u_sram.capture_pin = $realtime - PAD_IN_NS;
  end

  function automatic void cosim_set_sram_window(input real early_ns, input real late_ns);
    g_sram[0].u_sram.t_co  = early_ns;
    g_sram[0].u_sram.t_doh = late_ns;
    g_sram[1].u_sram.t_co  = early_ns;
    g_sram[1].u_sram.t_doh = late_ns;
  endfunction

  function automatic int cosim_add_frame(input int phy, input int length);
    case (phy)
      0: g_phy[0].u_phy.add_frame(length);
      1: g_phy[1].u_phy.add_frame(length);
      2: g_phy[2].u_phy.add_frame(length);
      3: g_phy[3].u_phy.add_frame(length);
      4: g_phy[4].u_phy.add_frame(length);
      5: g_phy[5].u_phy.add_frame(length);
      default: return -1;
    endcase
    return 0;
  endfunction

  // which 0 counts the frames sent on the PHY, 1 those with a bad FCS
  function automatic longint cosim_tool_count(input int phy, input int which);
    case (phy)
      0: return longint'(which == 0 ? g_phy[0].u_phy.tx_frames : g_phy[0].u_phy.tx_fcs_errors);
      1: return longint'(which == 0 ? g_phy[1].u_phy.tx_frames : g_phy[1].u_phy.tx_fcs_errors);
      2: return longint'(which == 0 ? g_phy[2].u_phy.tx_frames : g_phy[2].u_phy.tx_fcs_errors);
      3: return longint'(which == 0 ? g_phy[3].u_phy.tx_frames : g_phy[3].u_phy.tx_fcs_errors);
      4: return longint'(which == 0 ? g_phy[4].u_phy.tx_frames : g_phy[4].u_phy.tx_fcs_errors);
      5: return longint'(which == 0 ? g_phy[5].u_phy.tx_frames : g_phy[5].u_phy.tx_fcs_errors);
      default: return -1;
    endcase
  endfunction

  function automatic int cosim_model_errors();
    int sum;
    sum = total_errors() + flash_violations;
    for (int p = 0; p < 6; p++)
      sum += mdio_violations[p];
    return sum;
  endfunction
