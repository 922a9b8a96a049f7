Worst paths of the eight-path derivative
========================================

These paths come from the slack check of the whole sign-off of the derivative at commit ``1eb9524`` (run record Whole
sign-off of the eight-path derivative), on the extracted parasitics of each corner. Clock buffers are left out of the
excerpts.

Setup at SS in ``func``
-----------------------

The worst path, +153.5 ps, is the carry of one 32-bit event counter in the register bank, a chain of about 30 OR gates
from bit 1 to bit 31::

    Startpoint: u_bank/count[5][1]$_SDFF_PP0_
    Endpoint: u_bank/count[5][31]$_SDFF_PP0_
                        0.0314    0.0008    0.3508 ^ u_bank/count[5][1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         4    3.8237    0.0657    0.1142    0.4650 v u_bank/count[5][1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         3    2.0703    0.0257    0.0457    0.5106 v u_bank/_3057_/Y (OR3x1_ASAP7_75t_SL)
         3    2.1420    0.0193    0.0337    0.5444 v u_bank/_3494_/Y (OR2x2_ASAP7_75t_L)
       ...
                        0.0176    0.0000    1.3740 v u_bank/count[5][31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                            1.3740   data arrival time
                        0.0272    0.0008    1.5591 ^ u_bank/count[5][31]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0350    1.5241   clock uncertainty
                                  0.0238    1.5479   clock reconvergence pessimism
                                 -0.0204    1.5275   library setup time
                                            0.1535   slack (MET)

Before the repair margin went to 130 ps, a counter of the same bank was also the worst path (+104.2 ps at commit
``d32550a``), with its capture flop 55 ps earlier on the tree than its launch flop.

Hold at FF
----------

The worst hold path, +8.6 ps, is the same in both modes: the scan connection between two flops of the aligner's A2
acknowledged bits, behind one clock gate, which no port reaches::

    Startpoint: u_align/a2_acked[126]$_DFF_P_
    Endpoint: u_align/a2_acked[111]$_DFF_P_
                        0.0140    0.0010    0.1986 ^ u_align/a2_acked[126]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.3238    0.0167    0.0370    0.2355 v u_align/a2_acked[126]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0167    0.0001    0.2356 v u_align/a2_acked[111]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                            0.2356   data arrival time
                        0.0160    0.0019    0.2347 ^ u_align/a2_acked[111]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2427   clock uncertainty
                                 -0.0221    0.2206   clock reconvergence pessimism
                                  0.0065    0.2270   library hold time
                                            0.0086   slack (MET)

The thinnest hold at a port is +11.8 ps at FF, at the register port's write data, and the port margins of every
interface are in the integration notes of the eight-path derivative, with what flat timing at the NIC's top could
take from them.
