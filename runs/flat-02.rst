.. ======================================================================
.. flat-02.rst
.. Flat timing on the signed-off databases
.. ======================================================================

=================================================
Run flat-02: flat timing of the signed-off layout
=================================================

1. Purpose
==========

Run flat-01 timed the top and its partitions as one design on the layouts
of runs top-04 and part-04, which were later replaced. ``make signoff``
now runs ``make flat-timing`` after both sign-off runs, on the netlists
and extracted parasitics that those runs judged. This record gives its
result in the clean sign-off run signoff-01 (commit ``bea3118``, the
top-07 and part-05 layouts). Each mode and corner is a session of its
own, as in run flat-01.

2. Results
==========

The worst slack of each group of paths is listed below, in ns. The four
sessions took 51 s together.

.. table:: Worst slack by group (setup at slow, hold at fast), run signoff-01

   =======================  ==========  =========  ===========  ==========
   Group                    func setup  func hold  shift setup  shift hold
   =======================  ==========  =========  ===========  ==========
   all paths                +0.879      +0.066     +1.380       +0.066
   hop u_part0 to u_part1   +4.496      +0.319     +34.881      +0.319
   hop u_part1 to u_part0   +5.590      +0.571     +35.975      +0.571
   hop u_part1 to u_part2   +4.140      +1.051     +34.525      +1.051
   hop u_part2 to u_part3   +4.554      +0.323     +34.939      +0.323
   hop u_part3 to u_part2   +5.562      +0.556     +35.947      +0.556
   into u_part0             +5.252      +0.407     +4.665       +0.407
   into u_part1             +4.496      +0.319     +2.428       +0.319
   into u_part2             +4.140      +0.431     +1.380       +0.431
   into u_part3             +4.554      +0.323     +1.936       +0.323
   out of u_part3           +4.648      +0.240     +35.033      +0.240
   =======================  ==========  =========  ===========  ==========

No path fails in either mode at either corner. The worst setup slack in
``func`` equals the sign-off run's +0.880 ns, on the top's own paths. In
``shift`` the worst path into the partitions is the reset bound of one core
period from ``rst_n`` through the test-mode bypass, which had +0.057 ns in
run flat-01 and now keeps +1.380 ns into ``u_part2``. The worst hold in
both modes is +0.066 ns, inside a partition.

.. table:: Before and after

   ==================================  =============  =============
   Figure                              flat-01        flat-02
   ==================================  =============  =============
   layouts                             top-04,        top-07,
                                       part-04        part-05
   func setup, slow                    +0.740         +0.879
   func hold, fast                     +0.065         +0.066
   shift setup, slow                   +0.057         +1.380
   shift hold, fast                    +0.065         +0.066
   ==================================  =============  =============

3. Bad input
============

The check was run once on the same databases with the core period cut to
7.0 ns in a copy of the functional constraints. It reported a negative
worst slack and exited with status 1, as it must.

.. code-block:: text

   mode func corner slow_1p08V_125C
   group                             setup       hold
   all paths                        -3.944      0.181
   flat timing fail

4. Not checked
==============

The flat sessions read the nominal extraction of each level, as
sign-off does, and were not run at the typical corner.
