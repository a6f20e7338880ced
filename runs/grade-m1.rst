Release 1.3: run M1, the 1.2 layout at 900 MHz
==============================================

Run M1 timed the routed database of release run R9 (commit cca7584) at SS
in func mode under the 900 MHz constraints (``core_clk`` at 1.111 ns,
``ctrl_clk`` at 2.222 ns, the same absolute port budgets), with sign-off's
extracted parasitics of that run. ``scripts/grade_paths.tcl`` sorted every
endpoint with less than 150 ps of setup slack into classes. Run with
``GRADE=800`` on the same files, it gave +51.3 ps and no failing endpoint,
as sign-off did for R9. ``signoff run signoff/makatite_mds.toml -D
grade=900 --only sdc,slack,clocks,goals`` on the same build gave the same
figure:

.. code-block:: text

   GRADE: 900 MHz, slow corner, worst setup slack -87.7 ps, 70 failing endpoints, TNS -4159.0 ps
   fail setup/func/SS: -0.087749 ns (at least 0), rec_ready to rec_data_reg[42]/D; 70 of 14545 endpoints miss, by 4.159 ns in all
   PASS  clocks       22 of 22 items passed
   PASS  sdc          22 of 22 items passed

Only two classes fail. Every other class has more than 150 ps of setup slack
at 900 MHz once the paths that start at a core reset register are set
apart, because the repairs of 1.2 worked only on paths that were short of
their targets at 800 MHz, and the reset and ``rec_ready`` paths were the
only ones there.

==========================================  ====================  ==========  ==================================
Class                                       Failing endpoints     Worst       Worst path
==========================================  ====================  ==========  ==================================
Port paths                                  64                    -87.7 ps    ``rec_ready`` to ``rec_data_reg[42]``
Core reset registers (set apart)            6                     -72.1 ps    ``core_reset_extended`` to the
                                                                              enable of an equalizer stage gate
SRAM paths                                  0                     over 150
Adaptation loop and equalizer               0                     over 150
Dilation into the merge point               0                     over 150
Control and AXI                             0                     over 150
Counters and other registers                0                     over 150
==========================================  ====================  ==========  ==================================

.. code-block:: text

   PATH: port         -87.7 ps  rec_ready -> rec_data_reg[42]/D  (20 points)
   PATH: port         -87.7 ps  rec_ready -> rec_data_reg[45]/D  (20 points)
   PATH: port         -87.4 ps  rec_ready -> rec_data_reg[41]/D  (20 points)
   PATH: port         -86.3 ps  rec_ready -> rec_data_reg[54]/D  (20 points)
   PATH: port         -85.8 ps  rec_ready -> rec_data_reg[38]/D  (20 points)
   PATH: reset        -72.1 ps  core_reset_extended/QN -> u_equalizer.g_stage_gate[2].u_gate.u_cell/ENA  (28 points)
   PATH: reset        -38.4 ps  core_reset_extended/QN -> u_equalizer.g_stage_gate[3].u_gate.u_cell/ENA  (28 points)
   PATH: reset        -19.4 ps  core_reset_extended/QN -> u_equalizer.g_tap_update[0].u_update.u_term_gate.u_cell/ENA  (28 points)
   PATH: reset         -5.6 ps  core_reset_extended/QN -> u_equalizer.g_stage_gate[4].u_gate.u_cell/ENA  (28 points)
   PATH: reset         -0.1 ps  core_reset_extended/QN -> u_equalizer.g_tap_update[3].u_update.u_term_gate.u_cell/ENA  (28 points)

Before the reset paths were set apart, the worst path of the dilation,
control and register classes also started at ``core_reset_extended``:
+5.0 ps into ``u_bitmap.u_queue.read_pointer[2]``, +87.0 ps into a control
copy gate and +10.7 ps into the tracker's envelope gate.

Record stream
-------------

``rec_ready`` arrives 500 ps after the mean clock arrival (372.9 ps) and
passes the port buffer, then eight gates that synthesis built from the
load enable of the output register set, the next record's selection and
the reset: NOR2, OR3 (fanout 8), INV (9), AND2 (8), INV, BUF (10), OAI22
and AND2. The capture register's clock is 42 ps ahead of the mean, so the
data has 466 ps from the pin and takes 553 ps.

.. code-block:: text

        2   12.6  103.5   42.8  915.7 ^ rec_ready (in)
        2   11.6   78.1   62.9  978.7 ^ rec_ready_port_buffer/Y (BUFx2_ASAP7_75t_L)
        2    1.4   33.7   42.4 1021.1 v _51159_/Y (NOR2x1_ASAP7_75t_R)
        8   15.6  148.5   95.7 1116.7 v _51160_/Y (OR3x1_ASAP7_75t_L)
        9   17.6  163.6  117.1 1233.8 ^ _51161_/Y (INVx2_ASAP7_75t_R)
        8    5.2   48.8   90.4 1324.2 ^ _51204_/Y (AND2x2_ASAP7_75t_R)
        3    2.1   28.5   18.3 1342.5 v _51205_/Y (INVx1_ASAP7_75t_SL)
       10   16.5   69.3   50.4 1392.9 v _51214_/Y (BUFx2_ASAP7_75t_SL)
        1    0.6   61.9   33.0 1425.9 ^ _51253_/Y (OAI22x1_ASAP7_75t_R)
        1    0.6   14.0   42.8 1468.7 ^ _51254_/Y (AND2x2_ASAP7_75t_R)
                                   1381.0   data required time
                                    -87.7   slack (VIOLATED)

Placement and sizing cannot take out four of those levels, so the output
register set is rewritten (plan, Speed grades). The hold condition and the
loaded and held values are kept as nets, and the two values are written
with AND and OR, so that synthesis infers no load enable that it could
merge with the record selection. The logic is unchanged.

Core reset
----------

The equalizer's stage and update gates are clocked at about 158 ps at SS,
the highest in the tree, while ``core_reset_extended`` is clocked at
293 ps from the free tree (release 1.2). Its output carries four hold
buffers (120 ps) ahead of the reset's buffer tree, because its scan
neighbour ``u_regs.weight_snapshot[15]`` and the counters whose reset
passes one gate are clocked about 80 ps later at FF and need the delay:

.. code-block:: text

     1    0.7   23.7   63.2  356.5 v core_reset_extended/QN (SDFHx1_ASAP7_75t_L)
     1    0.7   11.2   33.4  389.9 v hold2916/Y (BUFx2_ASAP7_75t_R)
     1    0.6   10.5   28.3  418.3 v hold2672/Y (BUFx2_ASAP7_75t_R)
     1    0.6   10.9   28.4  446.6 v hold2917/Y (BUFx2_ASAP7_75t_R)
     2    1.4   14.5   31.0  477.6 v hold342/Y (BUFx2_ASAP7_75t_R)
     ...
     1    8.3  161.2  159.9 1233.0 ^ _67914_/Y (NAND2x1_ASAP7_75t_R)
                                   1166.8   data required time
                                    -72.1   slack (VIOLATED)

From release 1.3 every core clock gate takes its reset term from a copy
of the extension register that drives only the gates, and the registers'
extension register stays on the register tree (plan, Resets).

Not checked here
----------------

Hold was not timed under the 900 MHz constraints in this run. The ports'
and registers' hold paths do not depend on the period, except those
between ``core_clk`` and ``ctrl_clk``, whose edges stay aligned.
