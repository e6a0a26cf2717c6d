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
checkout         ``ba383e9``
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
1     110.72    12     0.0     ``pointer[3]`` to ``pointer[4]``
2     161.25    10     0.0     ``pointer[3]`` to ``residue_pair``
3     172.17    11     0.0     ``pointer[3]`` to ``pointer[5]``
4     210.25    10     0.0     ``pointer[3]`` to ``pointer[0]``
5     210.98    10     0.0     ``pointer[3]`` to ``pointer[2]``
6     211.36    10     0.0     ``pointer[3]`` to ``pointer[1]``
7     213.03    10     0.0     ``pointer[3]`` to ``pointer[3]``
8     379.47    6      0.0     ``pointer[3]`` to ``u_residue_gate.u_icg``
9     473.09    5      0.0     ``residue_pair`` to ``residue[19]``
10    474.89    5      0.0     ``residue_pair`` to ``residue[17]``
====  ========  =====  ======  ============================================

The worst loop path has 110.72 ps of setup slack, 11.8% of the 938 ps
period.

The report of the worst path, from the same session::

  Startpoint: u_alignment.pointer[3]$_SDFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_alignment.pointer[4]$_SDFFE_PN0P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max

  Fanout     Cap    Slew   Delay    Time   Description
  -----------------------------------------------------------------------------
                            0.00    0.00   clock clk (rise edge)
                          297.15  297.15   clock network delay (propagated)
                   18.56    0.00  297.15 ^ u_alignment.pointer[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
      13   20.87  262.48  171.98  469.13 ^ u_alignment.pointer[3]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
       1    0.63   22.56   54.89  524.02 ^ _37460_/Y (AO32x1_ASAP7_75t_L)
       1    0.91   17.97   25.03  549.05 ^ _37462_/Y (AO21x1_ASAP7_75t_L)
       3    3.01   40.56   34.73  583.78 ^ _37465_/Y (AO21x1_ASAP7_75t_L)
       2    2.87   26.04   37.03  620.80 ^ _37870_/Y (OA21x2_ASAP7_75t_L)
      11   12.53   87.84   64.93  685.73 ^ _37872_/Y (OA211x2_ASAP7_75t_L)
      12   11.72  147.54   98.32  784.05 ^ _37874_/Y (AO21x1_ASAP7_75t_L)
      13   10.34   69.64   66.96  851.01 ^ place4022/Y (BUFx2_ASAP7_75t_L)
       1    0.68   18.56   12.87  863.88 v _37954_/Y (NAND2x1_ASAP7_75t_L)
      44   38.51   81.88   54.28  918.16 v place4013/Y (BUFx5_ASAP7_75t_L)
       1    0.93   22.29  102.54 1020.70 v _44870_/Y (OA211x2_ASAP7_75t_L)
       1    0.63   16.77   34.91 1055.62 v _44871_/Y (OR3x1_ASAP7_75t_L)
       1    0.58   12.67   10.90 1066.52 ^ _44872_/Y (INVx1_ASAP7_75t_L)
                   12.67    0.02 1066.53 ^ u_alignment.pointer[4]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                                 1066.53   data arrival time

                          938.00  938.00   clock clk (rise edge)
                          259.48 1197.48   clock network delay (propagated)
                          -28.00 1169.48   clock uncertainty
                           32.03 1201.51   clock reconvergence pessimism
                                 1201.51 ^ u_alignment.pointer[4]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                          -24.26 1177.25   library setup time
                                 1177.25   data required time
  -----------------------------------------------------------------------------
                                 1177.25   data required time
                                 -1066.53   data arrival time
  -----------------------------------------------------------------------------
                                  110.72   slack (MET)
