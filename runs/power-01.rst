.. ======================================================================
.. power-01.rst
.. Workload power of release 1.3 by group, unit and register
.. ======================================================================

=================================================
Run power-01: where release 1.3's power goes
=================================================

1. What was read
================

The released run of run release-08 (commit ``66ace2b``) was read: for
each level, the sign-off's power of every instance on the workload run at
the typical corner (``power/instances.tsv`` of its report folder), the
activity that the power was computed with (``activity/activity.tcl``) and
its figures (``report.json``). ``scripts/power_breakdown.py`` sums them by
group, by unit and by register, and gives each macro port's share of cycles
enabled and each register's share of cycles clocked. Its sums equal the
sign-off's figures: 26.682 mW for ``xeng_part``, and 48.200 mW of the
top's own instances plus 106.729 mW for the four partitions, each counted
with the partition's figure, 154.929 mW for ``xeng_top``.

Synthesis names combinational cells without their module, so
combinational power is given for the level only ("cells named by synthesis
or layout, no unit"). The clock tree's buffers are a unit of their own.

Command::

   python3 scripts/power_breakdown.py REPORT_DIR --level part
   python3 scripts/power_breakdown.py REPORT_DIR --level top

2. Partition
============


.. table:: Power by group, xeng_part, release-08

   ==============================  =========  ======  ====  =================
   group                           instances  mW      %     sign-off group mW
   ==============================  =========  ======  ====  =================
   clock tree                      1621       5.425   20.3  -                
   clock gates                     150        0.263   1.0   -                
   registers                       8061       11.663  43.7  11.663           
   combinational                   122166     3.835   14.4  3.835            
   macros                          4          5.497   20.6  5.497            
   clock network (tree and gates)  1771       5.688   21.3  5.688            
   ==============================  =========  ======  ====  =================


.. table:: Power by unit (mW), xeng_part, release-08

   ===========================================  ==========  ===========  =========  =============  ======  =====
   unit                                         clock tree  clock gates  registers  combinational  macros  total
   ===========================================  ==========  ===========  =========  =============  ======  =====
   banks                                        0.000       0.000        3.947      0.000          4.518   8.464
   clock tree                                   5.425       0.000        0.000      0.000          0.000   5.425
   cells                                        0.000       0.044        4.019      0.000          0.000   4.063
   cells named by synthesis or layout, no unit  0.000       0.000        0.164      3.835          0.000   3.999
   export stage                                 0.000       0.100        1.606      0.000          0.000   1.707
   sample buffers                               0.000       0.000        0.000      0.000          0.979   0.979
   operand registers                            0.000       0.069        0.770      0.000          0.000   0.839
   sample writer                                0.000       0.050        0.447      0.000          0.000   0.497
   sequencer                                    0.000       0.000        0.424      0.000          0.000   0.424
   spare cells                                  0.000       0.000        0.276      0.000          0.000   0.276
   u_reset_sync                                 0.000       0.000        0.009      0.000          0.000   0.009
   ===========================================  ==========  ===========  =========  =============  ======  =====


.. table:: Macro ports of xeng_part, share of cycles enabled, release-08

   =============================  ====  ======  ======  ======  ===========================
   macro                          port  MEN     WEN     REN     accesses a 2048-cycle block
   =============================  ====  ======  ======  ======  ===========================
   g_bank[0].u_bank.u_sram        A     0.4262  0.0000  0.4262  873                        
   g_bank[0].u_bank.u_sram        B     0.4537  0.4537  0.0000  929                        
   g_bank[1].u_bank.u_sram        A     0.4262  0.0000  0.4262  873                        
   g_bank[1].u_bank.u_sram        B     0.4537  0.4537  0.0000  929                        
   u_operands.g_buffer[0].u_sram  A     0.0718  0.0359  0.9641  147                        
   u_operands.g_buffer[1].u_sram  A     0.0718  0.0359  0.9641  147                        
   =============================  ====  ======  ======  ======  ===========================


.. table:: Clock-gate coverage, xeng_part, release-08

   ===========================================================  =====  =====
   registers                                                    count  mW   
   ===========================================================  =====  =====
   behind a clock gate                                          6562   4.807
   clocked every cycle                                          1499   6.855
   clocked every cycle, output changes in under 10 % of cycles  942    3.933
   clock gates                                                  150    -    
   ===========================================================  =====  =====


.. table:: Gates of xeng_part by share of cycles open, release-08

   ===========  =====
   open         gates
   ===========  =====
   0 to 1 %     132  
   1 to 10 %    6    
   10 to 50 %   6    
   50 to 90 %   0    
   90 to 100 %  6    
   ===========  =====


.. table:: Register groups of xeng_part with the largest power, release-08

   =============================  ====  =====  =======================  ======================
   register                       bits  mW     share of cycles clocked  output changes a cycle
   =============================  ====  =====  =======================  ======================
   u_export.u_out_skid.out_data   57    0.257  1.000                    0.009                 
   u_export.u_in_skid.out_data    56    0.251  1.000                    0.000                 
   u_export.u_in_skid.skid_data   56    0.251  1.000                    0.000                 
   u_export.u_out_skid.skid_data  57    0.219  1.000                    0.001                 
   g_bank[0].u_bank.res_q         32    0.180  1.000                    0.193                 
   g_bank[0].u_bank.rd_q          32    0.175  1.000                    0.181                 
   g_bank[1].u_bank.res_q         32    0.173  1.000                    0.196                 
   g_bank[1].u_bank.res_d1        32    0.164  1.000                    0.196                 
   g_bank[0].u_bank.res_d1        32    0.163  1.000                    0.193                 
   g_bank[1].u_bank.rd_q          32    0.162  1.000                    0.184                 
   g_bank[1].u_bank.res_d2        32    0.160  1.000                    0.196                 
   g_bank[0].u_bank.res_d2        32    0.159  1.000                    0.193                 
   smp_out_data                   32    0.137  1.000                    0.131                 
   u_sequencer.current            33    0.134  1.000                    0.001                 
   u_operands.next_info           33    0.133  1.000                    0.001                 
   =============================  ====  =====  =======================  ======================


3. Top
======


.. table:: Power by group, xeng_top's own instances, release-08

   ==============================  =========  ======  ====  =================
   group                           instances  mW      %     sign-off group mW
   ==============================  =========  ======  ====  =================
   clock tree                      1137       4.348   9.0   -                
   clock gates                     40         0.073   0.2   -                
   registers                       4083       10.143  21.0  10.143           
   combinational                   77656      3.060   6.3   3.024            
   macros                          8          30.575  63.4  137.304          
   clock network (tree and gates)  1177       4.421   9.2   4.457            
   ==============================  =========  ======  ====  =================


.. table:: Power by unit (mW), xeng_top's own instances, release-08

   ===========================================  ==========  ===========  =========  =============  ======  ======
   unit                                         clock tree  clock gates  registers  combinational  macros  total 
   ===========================================  ==========  ===========  =========  =============  ======  ======
   tracker macros                               0.000       0.000        0.000      0.000          30.575  30.575
   clock tree                                   4.348       0.000        0.000      0.000          0.000   4.348 
   cells named by synthesis or layout, no unit  0.000       0.000        0.009      3.060          0.000   3.069 
   requantizer                                  0.000       0.003        2.403      0.000          0.000   2.406 
   tracker                                      0.000       0.000        2.405      0.000          0.000   2.405 
   merger                                       0.000       0.011        1.477      0.000          0.000   1.487 
   autocorrelation queue                        0.000       0.025        1.316      0.000          0.000   1.341 
   distributor                                  0.000       0.031        1.076      0.000          0.000   1.108 
   ingress                                      0.000       0.003        0.659      0.000          0.000   0.662 
   registers (AXI)                              0.000       0.000        0.319      0.000          0.000   0.319 
   chain links                                  0.000       0.000        0.279      0.000          0.000   0.279 
   spare cells                                  0.000       0.000        0.185      0.000          0.000   0.185 
   u_core_reset                                 0.000       0.000        0.009      0.000          0.000   0.009 
   u_axi_reset                                  0.000       0.000        0.005      0.000          0.000   0.005 
   partitions                                   0.000       0.000        0.000      0.000          0.000   0.000 
   ===========================================  ==========  ===========  =========  =============  ======  ======


.. table:: Macro ports of xeng_top, share of cycles enabled, release-08

   ======================  ====  ======  ======  ======  ===========================
   macro                   port  MEN     WEN     REN     accesses a 2048-cycle block
   ======================  ====  ======  ======  ======  ===========================
   u_tracker.u_auto_high   A     0.9532  0.0000  0.9532  1952                       
   u_tracker.u_auto_high   B     0.9679  0.9679  0.0000  1982                       
   u_tracker.u_auto_low    A     0.9532  0.0000  0.9532  1952                       
   u_tracker.u_auto_low    B     0.9679  0.9679  0.0000  1982                       
   u_tracker.u_power_high  A     0.9603  0.0000  0.9603  1967                       
   u_tracker.u_power_high  B     0.9679  0.9679  0.0000  1982                       
   u_tracker.u_power_low   A     0.9603  0.0000  0.9603  1967                       
   u_tracker.u_power_low   B     0.9679  0.9679  0.0000  1982                       
   ======================  ====  ======  ======  ======  ===========================


.. table:: Clock-gate coverage, xeng_top, release-08

   ===========================================================  =====  =====
   registers                                                    count  mW   
   ===========================================================  =====  =====
   behind a clock gate                                          2486   2.398
   clocked every cycle                                          1597   7.745
   clocked every cycle, output changes in under 10 % of cycles  1230   5.312
   clock gates                                                  40     -    
   ===========================================================  =====  =====


.. table:: Gates of xeng_top by share of cycles open, release-08

   ===========  =====
   open         gates
   ===========  =====
   0 to 1 %     20   
   1 to 10 %    18   
   10 to 50 %   2    
   50 to 90 %   0    
   90 to 100 %  0    
   ===========  =====


.. table:: Register groups of xeng_top with the largest power, release-08

   ===============================  ====  =====  =======================  ======================
   register                         bits  mW     share of cycles clocked  output changes a cycle
   ===============================  ====  =====  =======================  ======================
   u_requant.mode_table             64    0.288  1.000                    0.000                 
   u_merger.out_data                64    0.266  1.000                    0.033                 
   u_tracker.power_q_high           32    0.263  1.000                    0.374                 
   u_ingress.beat_data              256   0.252  0.121                    0.061                 
   u_merger.u_south_skid.out_data   57    0.251  1.000                    0.018                 
   u_requant.held_data              256   0.248  0.121                    0.061                 
   u_merger.u_north_skid.out_data   57    0.244  1.000                    0.018                 
   u_tracker.power_q_low            32    0.231  1.000                    0.375                 
   u_merger.u_south_skid.skid_data  57    0.228  1.000                    0.000                 
   u_merger.u_north_skid.skid_data  57    0.224  1.000                    0.000                 
   u_tracker.s3_power_low           32    0.211  1.000                    0.378                 
   u_tracker.s3_power_high          32    0.206  1.000                    0.377                 
   u_tracker.auto_q_low             32    0.200  1.000                    0.204                 
   u_tracker.auto_q_high            32    0.189  1.000                    0.204                 
   u_tracker.s3_auto_low            32    0.170  1.000                    0.207                 
   ===============================  ====  =====  =======================  ======================

4. Macro accesses against the floor
===================================

The floor is that of the plan's section 15. The shares above are averages
over the whole workload run, which includes the start and the drain, so
a steady block's figures lie a few per cent above them.

.. table:: Accesses a block of 2048 cycles against the floor, release-08

   ====================  ======================  ==============================  ========================================
   Macro                 Measured (whole run)    Floor in a steady block         Reading
   ====================  ======================  ==============================  ========================================
   bank, each            929 writes, 873 reads   960 writes, and 960 reads less  at the floor: one write an update, and
                                                 those of the first block        reads only where an old value is used
   sample buffer, each   74 writes, 74 reads     76 writes, 76 reads (152 each   at the floor; the read enable pin is
                                                 a partition)                    high in 96 % of cycles, with no access
                                                                                 in most of them
   tracker, each         1952 to 1967 reads,     2048 reads and 2048 writes at   at the floor
                         1982 writes             one beat each 8 cycles
   ====================  ======================  ==============================  ========================================

The sign-off reads the macros' Liberty, whose energy is given for each
combination of the enable pins and weighted by each pin's share of time
high, taken as independent. The banks' read port has ``MEN`` and ``REN`` on
one net, so a read is weighted by the product of the two shares, 0.426 x
0.426, and the banks' figure (2.26 mW each) lies below the plan's estimate
from the access count (about 4.9 mW each). The sample buffers' ``REN`` held
high weights their reads by 0.96 instead of by the read share.

5. Largest contributors above their floor
=========================================

.. table:: The five largest contributors above their floor, release-08

   ==  =====================================  ==========  ===============================================
   No  Contributor                            Power (mW)  Cause read from the tables
   ==  =====================================  ==========  ===============================================
   1   partition registers clocked every      6.86 a      1,499 of 8,061 flops; 942 of them change in
       cycle                                  partition   under 10 % of cycles (3.93 mW): export skid and
                                                          port registers (226 bits, 0.98 mW), the banks'
                                                          stage and history registers (812 bits, 3.95 mW,
                                                          the bank busy in 45 % of cycles), channel
                                                          descriptors, run information and the held
                                                          sample word (about 0.8 mW)
   2   partition clock tree                   5.43 a      1,621 buffers, whose leaves drive every flop
                                              partition   that no gate holds
   3   top registers clocked every cycle      7.75        1,597 flops; 1,230 change in under 10 % of
                                                          cycles (5.31 mW): the requantizer's mode and
                                                          gain tables, sequence numbers and boundary
                                                          registers (481 bits, 2.12 mW), the merger's
                                                          skids and port register (292 bits, 1.40 mW),
                                                          the autocorrelation queue and link (163 bits,
                                                          0.69 mW), the ingress stream registers; the
                                                          tracker's read-data registers (128 bits,
                                                          0.88 mW) load on every cycle
   4   top clock tree                         4.35        1,137 buffers
   5   partition combinational logic          3.83 a      hold multiplexers of the registers in row 1,
                                              partition   and logic behind registers that load with no
                                                          new data
   ==  =====================================  ==========  ===============================================

The cells (4.06 mW a partition) sit behind gates that are open in about
90 % of cycles, while they compute, and the tracker's macros (30.58 mW)
and the banks' macros are at their floor.

6. Not read
===========

The derivative's levels were not read in this run. Combinational power is
not split by unit. Glitch power is not in the figures.
