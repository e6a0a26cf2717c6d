Alignment loop report
=====================

The alignment network updates its residue and pointer in one cycle. This
record is written by ``scripts/loop_report.py`` (``make own-loop-report``)
on every run and is not edited by hand.

A loop path starts at the clock pin of a loop register and ends at the data
pin of a loop register or at the enable of the residue's clock gate, which
the pointer compare drives. The loop registers are the instances matching
``u_alignment.residue*`` and ``u_alignment.pointer*`` (71 expected: 64
residue bits, 6 pointer bits and the residue pair flag). The worst path to
each endpoint is kept, and the ten worst endpoints are listed. Slack is the
setup slack at the slow corner in ``func`` mode with the tile's constraints,
its extracted parasitics and propagated clocks. Depth counts the cells after
the launching register, buffers included, and the SLVT share counts every
cell on the path, the launching register included.

Run
---

===============  ================================================================
checkout         ``ce9ff2c``
netlist          ``build/tile/results/asap7/cancale_tile/eco/6_final.v``
parasitics       ``build/tile/results/asap7/cancale_tile/eco/6_final.spef``
constraints      ``constraints/tile/func.sdc``
loop registers   71 found
verdict          PASS
===============  ================================================================

Paths
-----

Names are inside ``u_alignment``, where the residue's clock gate is
``u_residue_gate.u_icg``.

====  ========  =====  ======  ============================================
rank  slack ps  depth  SLVT %  path
====  ========  =====  ======  ============================================
1     159.21    12     0.0     ``residue_pair`` to ``pointer[0]``
2     159.72    12     0.0     ``residue_pair`` to ``pointer[2]``
3     204.35    14     0.0     ``pointer[1]`` to ``pointer[4]``
4     217.76    14     0.0     ``pointer[1]`` to ``pointer[3]``
5     219.46    11     0.0     ``residue_pair`` to ``pointer[1]``
6     242.38    14     0.0     ``pointer[1]`` to ``pointer[5]``
7     259.72    13     0.0     ``pointer[1]`` to ``residue_pair``
8     389.18    9      0.0     ``pointer[1]`` to ``u_residue_gate.u_icg``
9     394.64    5      0.0     ``residue_pair`` to ``residue[21]``
10    395.01    5      0.0     ``residue_pair`` to ``residue[19]``
====  ========  =====  ======  ============================================

The worst loop path has 159.21 ps of setup slack, 17.0% of the 938 ps
period.

The report of the worst path, from the same session::

  Startpoint: u_alignment.residue_pair$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_alignment.pointer[0]$_SDFFE_PN0P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max

  Fanout     Cap    Slew   Delay    Time   Description
  -----------------------------------------------------------------------------
                            0.00    0.00   clock clk (rise edge)
                          290.46  290.46   clock network delay (propagated)
                   18.26    0.00  290.46 ^ u_alignment.residue_pair$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
       9    9.07   97.37  105.44  395.90 v u_alignment.residue_pair$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
       5    5.38   86.45   61.85  457.75 ^ _36960_/Y (INVx1_ASAP7_75t_L)
       2    1.40   27.55   45.17  502.92 ^ _37753_/Y (AND3x1_ASAP7_75t_L)
       4    3.75   49.74   38.05  540.97 ^ _37754_/Y (AO21x1_ASAP7_75t_L)
       2    1.41   17.16   34.35  575.32 ^ _38009_/Y (OA21x2_ASAP7_75t_L)
       3    7.64   59.37   50.39  625.71 ^ _38011_/Y (OA211x2_ASAP7_75t_L)
       9   13.20   86.24   67.24  692.95 ^ place3968/Y (BUFx2_ASAP7_75t_L)
       4    3.49   47.98   50.91  743.86 ^ _38013_/Y (AO21x1_ASAP7_75t_L)
       9    9.16  117.69   80.67  824.54 ^ _38045_/Y (AND3x1_ASAP7_75t_L)
      14   12.69   85.32   71.04  895.58 ^ place3962/Y (BUFx2_ASAP7_75t_L)
       2    8.69   89.73   57.76  953.34 v _38073_/Y (OAI21x1_ASAP7_75t_L)
       1    1.01   14.96   43.39  996.73 v _38082_/Y (OA21x2_ASAP7_75t_L)
       1    0.58   33.64   11.47 1008.20 ^ _38083_/Y (NOR2x1_ASAP7_75t_L)
                   33.64    0.04 1008.24 ^ u_alignment.pointer[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                                 1008.24   data arrival time

                          938.00  938.00   clock clk (rise edge)
                          256.02 1194.02   clock network delay (propagated)
                          -28.00 1166.02   clock uncertainty
                           30.77 1196.79   clock reconvergence pessimism
                                 1196.79 ^ u_alignment.pointer[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                          -29.33 1167.45   library setup time
                                 1167.45   data required time
  -----------------------------------------------------------------------------
                                 1167.45   data required time
                                 -1008.24   data arrival time
  -----------------------------------------------------------------------------
                                  159.21   slack (MET)
