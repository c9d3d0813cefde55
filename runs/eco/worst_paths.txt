Excerpts of build/eco/timing_before.rpt and build/eco/timing_after.rpt, written by `make eco THREADS=4`
on commit 70df063 from run F's routed database (commit 6aefb24 build), extracted RC at SS and FF.
The repaired path of product[165] after the ECO comes from report_checks -to on the ECO database and SPEF.

Worst setup at SS, clk, before and after (unchanged)
  Startpoint: u_main_path.u_farrow.digits_23[4][17]$_DFF_P_
  Endpoint: u_main_path.u_farrow.g_lane[1].h0_23[12]$_DFF_P_
   -27.00 1058.19   clock uncertainty
   -23.54 1039.73   library setup time
          -1021.35   data arrival time
            18.38   slack (MET)

Worst hold at FF, clk, before
  Startpoint: u_align.u_correlator.accumulator[203]$_DFF_P_
  Endpoint: u_align.u_correlator.product[165]$_DFF_P_
    36.55  155.91 v u_align.u_correlator.accumulator[203]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.27  156.18 v u_align.u_correlator.product[165]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     3.59  139.72 ^ u_align.u_correlator.product[165]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.00  147.72   clock uncertainty
             8.91   slack (MET)

Worst hold at FF, pclk, before
  Endpoint: u_apb_regs.g_coef[2].coef_q[1]$_DFF_P_
             9.66   slack (MET)

The same clk path after the ECO, with a hold buffer on the scan input
    36.34  155.70 v u_align.u_correlator.accumulator[203]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    14.13  169.83 v hold4367/Y (BUFx2_ASAP7_75t_L)
     0.03  169.87 v u_align.u_correlator.product[165]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
            22.14   slack (MET)

Worst hold at FF, clk, after
  Startpoint: u_main_path.u_farrow.digits_23[0][21]$_DFF_P_
  Endpoint: u_align.buffer_rdata[53]$_DFF_P_
    34.17  153.50 v u_main_path.u_farrow.digits_23[0][21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.12  153.61 v u_align.buffer_rdata[53]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
            10.27   slack (MET)

Worst hold at FF, pclk, after
  Startpoint: u_apb_regs.g_coef[5].coef_q[13]$_DFF_P_
  Endpoint: u_apb_regs.g_coef[1].coef_q[16]$_DFF_P_
    30.67   94.91 v u_apb_regs.g_coef[5].coef_q[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.12   95.03 v u_apb_regs.g_coef[1].coef_q[16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
            10.13   slack (MET)

Worst hold at SS, clk, before and after (unchanged)
  Endpoint: u_align.buffer_rdata[53]$_DFF_P_
            25.81   slack (MET)
