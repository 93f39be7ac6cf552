.. ======================================================================
.. mutants_1_3.rst : hand mutants of the release 1.3 change
.. ======================================================================

==========================================
Run record: hand mutants of release 1.3
==========================================

1 Mutants
=========

The release 1.3 change adds record bit 4 ``uncalibrated`` (found and
calibration off) and raises the version field of ``ID`` to 2. It is a
few lines of RTL, so the sign-off command's drawn mutants seldom fall in
it; the draw of the level's whole run (55 mutants, commit ``9eafd27``)
placed none in the changed lines of ``bdu_calib.sv``, ``bdu_detbuf.sv``,
``bdu.sv`` or ``bdu_regs.sv``. Eighteen mutants of these lines were
written by hand instead. Each
is one edit of a fresh copy of ``build/bdu_metal_eco/src``, laid by
``tests/mutants/release_1_3.py``, which fails when the text of an edit is
not found exactly once. The mutants are listed in the following table.

===================  ==============  ==================================================================
mutant               file            edit
===================  ==============  ==================================================================
``no_calib_term``    bdu_calib.sv    flag is ``rec_found``
``no_found_term``    bdu_calib.sv    flag is ``~calib_on``
``calib_on``         bdu_calib.sv    flag is ``rec_found & calib_on``
``or_for_and``       bdu_calib.sv    flag is ``rec_found | ~calib_on``
``stuck_0``          bdu_calib.sv    flag is 0, the record of release 1.2
``stuck_1``          bdu_calib.sv    flag is 1
``bit_7``            bdu_detbuf.sv   flag in record bit 7, bit 4 is 0
``bit_5``            bdu_detbuf.sv   flag in record bit 5, count bit 0 in bit 4
``clamped_wired``    bdu.sv          ``cal_clamped`` wired to the buffer's flag input
``weak_in_field``    bdu_detbuf.sv   ``cal_weak`` in record bit 4
``id_version_1``     bdu_regs.sv     version field 1, the value of release 1.2
``id_version_3``     bdu_regs.sv     version field 3
``id_version_hex``   bdu_regs.sv     version field ``8'h20``
``last_ended_ping``  bdu_detbuf.sv   record bit 4 is ``rec_found & ~calib_last``
``ping_before``      bdu_detbuf.sv   record bit 4 is ``rec_found & ~calib_prev``
``staged_setting``   bdu.sv          buffer's flag input is ``rec_found & ~staged_calib``
``not_dropped``      bdu_detbuf.sv   record bit 4 is ``~head_rec[2] & ~calib_on`` (not dropped)
``count_for_found``  bdu_detbuf.sv   record bit 4 is ``(|head_rec[1:0]) & ~calib_on`` (count not 0)
===================  ==============  ==================================================================

Every copy, and the unmutated copy first, runs the hub unit test
(``make unit-meco`` on a file list of the copy) and six runs of the
sign-off bench: ``calib``, ``config``, ``registers``, ``reset_apb``,
``stalls`` and ``monitor``. The bench runs through a scratch design and
configuration beside the copy, with the locked limits still included. A
run catches a mutant when it fails. A unit test that never reached the
testbench's first line, or a bench check that reports an error, is
counted as an error and not as a catch. The command was:

.. code-block:: text

   python3 tests/mutants/release_1_3.py

2 Outcome
=========

The unmutated copy passed every run, and every mutant was caught by at
least one. No run ended in an error. The table is
``build/meco_mutants/outcome.txt``.

.. code-block:: text

   mutant           file           hub_tb  calib     config    registers  reset_apb  stalls    monitor   overall  seconds
   ---------------  -------------  ------  --------  --------  ---------  ---------  --------  --------  -------  -------
   reference        -              pass    pass      pass      pass       pass       pass      pass      pass     76
   no_calib_term    bdu_calib.sv   caught  caught    caught    caught     caught     caught    caught    caught   73
   no_found_term    bdu_calib.sv   caught  caught    caught    survived   survived   caught    caught    caught   74
   calib_on         bdu_calib.sv   caught  caught    caught    caught     caught     caught    caught    caught   72
   or_for_and       bdu_calib.sv   caught  caught    caught    caught     caught     caught    caught    caught   71
   stuck_0          bdu_calib.sv   caught  caught    caught    survived   survived   caught    caught    caught   70
   stuck_1          bdu_calib.sv   caught  caught    caught    caught     caught     caught    caught    caught   70
   bit_7            bdu_detbuf.sv  caught  caught    caught    survived   survived   caught    caught    caught   73
   bit_5            bdu_detbuf.sv  caught  caught    caught    caught     caught     caught    caught    caught   74
   clamped_wired    bdu.sv         caught  caught    caught    caught     caught     caught    caught    caught   79
   weak_in_field    bdu_detbuf.sv  caught  caught    caught    caught     caught     caught    caught    caught   78
   id_version_1     bdu_regs.sv    caught  survived  survived  caught     caught     survived  survived  caught   77
   id_version_3     bdu_regs.sv    caught  survived  survived  caught     caught     survived  survived  caught   78
   id_version_hex   bdu_regs.sv    caught  survived  survived  caught     caught     survived  survived  caught   75
   last_ended_ping  bdu_detbuf.sv  caught  survived  survived  survived   survived   survived  survived  caught   74
   ping_before      bdu_detbuf.sv  caught  caught    caught    caught     caught     caught    caught    caught   73
   staged_setting   bdu.sv         caught  caught    caught    survived   caught     survived  survived  caught   79
   not_dropped      bdu_detbuf.sv  caught  caught    caught    survived   survived   caught    caught    caught   74
   count_for_found  bdu_detbuf.sv  caught  survived  survived  survived   survived   survived  survived  caught   75

The ID mutants pass the runs that read no register, as expected. Runs
``registers`` and ``reset_apb`` keep calibration on for every ping
(0 found records with calibration off in their tallies), so the flag
mutants that only show on such records pass them.

3 Mutants that only the hub unit test catches
==============================================

Two mutants pass all six bench runs. Both were then run through all
twelve runs of the bench, and both passed every one.

``last_ended_ping`` is a weakness of the bench. It takes the flag from
the setting of the last ping to end rather than from the setting of the
ping being read out. The two differ only when a found record is read out
after a later ping with the other setting has ended, either behind a
stalled ``det_ready`` or with pings owed. No bench case does this. The
cases with a calibration change (``calib``, ``clamp``, ``config``) have
pings long enough that each readout ends before the next ping ends, and
the cases with owed pings (``owed``, ``burst``) keep calibration off
throughout. The hub unit test reaches it in its clamp case, where the
third ping (calibration on) is held behind a stalled output while a
ping with calibration off ends. Its first failure reads:

.. code-block:: text

   ERROR: build/meco_mutants/last_ended_ping/src/tb/unit/hub_tb.sv:106: hub_tb: record 000000360100025d last 0, expected 000000360100024d last 0 at 2560676000
   ERROR: build/meco_mutants/last_ended_ping/src/tb/unit/hub_tb.sv:106: hub_tb: record 000000360100025d: uncalibrated flag 1 with calibration 1 at 2560676000

``count_for_found`` is equivalent to the change at the top level. The
slice writes a state with ``found`` set and count 1 on its first
crossing, only raises the count afterwards, and clears both at the first
sample of a ping. A dropped record carries neither. Every record that
the slice reads from a state it has written therefore has ``found`` set
exactly when its count is not 0. The hub unit test catches it because
its slice model draws the count apart from ``found``, so found records
with count 0 reach the hub.

``staged_setting`` passes ``registers``, ``stalls`` and ``monitor``
because no ``CONTROL`` write in those runs changes the calibration bit
while found records of an earlier ping are still to be read out. It is
caught by ``calib``, ``config``, ``reset_apb`` and the hub unit test.

4 Run times
===========

The whole run took 23 min 34 s on 4 cores, one copy at a time, for the
unmutated copy and 18 mutants. The run times per copy are given in the
following table.

==========================  =========================
step                        time per copy
==========================  =========================
hub unit test               3 s
bench check, six runs       66 to 75 s
whole copy                  70 to 79 s
==========================  =========================

Most of the bench check is the build of the bench. Its six runs took 3
to 13 s of simulation together.

5 Not checked
=============

The mutants cover the flag's logic and wiring and the ``ID`` value. No
mutant touches the monitor path, whose bit 4 is bit 4 of ``im``. The six
runs other than those listed were tried only on ``last_ended_ping`` and
``count_for_found``. The mutants were not simulated at gate level, and
the drawn mutant check of the sign-off command was not run.
