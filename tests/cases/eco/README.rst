.. ======================================================================
.. README.rst : release 1.1 testbench cases, never edited by hand
.. ======================================================================

===========================
Release 1.1 testbench cases
===========================

1 Generation
============

Every folder here is written by the release 1.1 reference model, which
is the patched copy of the model laid out by ``make eco-src``. The files
must not be edited by hand. They are rewritten from the project's root
with

.. code-block:: text

   make eco-src
   python3 build/bdu_eco/src/model/gen_cases.py --out tests/cases/eco

and compared with a fresh run by the same command with ``--check``, which
exits 1 on any difference, missing file or folder that the generator does
not write. ``make model-check-eco`` runs that comparison after the model's
own checks.

The first twelve cases are those of release 1.0 (Testbench cases, section
3), with the same pairs and configurations. Only their detection records
change, where bit 3 (``clamped``) is set. Every folder but ``hub_clamp``
uses the file formats of Testbench cases, section 2, and the same
assumptions: ``det_ready`` is high, so no record is dropped, and the ping
field counts from 0 at the start of each case.

2 Added cases
=============

The table lists the cases added in release 1.1. Section numbers refer to
the Spirula-BDU specification unless marked as the interface
specification.

=============  ==========================================================================  ===============
case           content                                                                     sections
=============  ==========================================================================  ===============
``clamp``      six pings of 16 samples, monitor off. Ping 0 runs with calibration off      8, interface 2
               and ping 1, with the same pairs, with calibration on from ``config2.hex``.
               The offsets put ``pos + offset`` of ping 1 at -1, 0, 1 and -2, and use
               the offset limits -2^23 and 2^23 - 1. Beams without a crossing get
               offset -2^23. Pings 2 to 5 have echoes of their own. The generator
               refuses the case unless ping 1 has sums of -1 and 0 in every slice
               position and each of pings 2 to 5 has at least 16 clamped records
``hub_clamp``  input of the hub unit test, whose stand-in slices take their records     8, interface 2
               from the pairs. ``pos + offset`` lies at -1, 0, 2^24 - 1 and 2^24, at
               both offset limits and at ``pos`` = 2^24 - 1, and two beams without a
               crossing have offsets that would clamp. Each kind is placed on one
               beam of every slice position, and the other beams are random
=============  ==========================================================================  ===============

The high clamp cannot be reached at the top. Because ``pos`` is at most
``256 * samples - 1`` and the offset at most 2^23 - 1, ``pos + offset``
reaches 2^24 - 1 only with a crossing after sample 32,768, in a ping of
about 16.8 million cycles. The hub unit test covers it instead.

3 Files of hub_clamp
====================

All values are hexadecimal, one a line. The table lists the files.

===============  ============  ===============================================================
file             line          content
===============  ============  ===============================================================
``config.hex``   8 digits      ``CONTROL`` (calibration on, monitor off), ``GATE``,
                               ``THRESHOLD``, then ``CALIB[0]`` to ``CALIB[255]``
``slices.hex``   16 digits     the pair of every sample of beam 0 to 255. The stand-in slices
                               take ``pos`` from bits 23:0, ``qmax`` from 31:24, ``found``
                               from 32 and ``count`` from 34:33
``det.hex``      16 digits     768 detection records: beams 0 to 255 with calibration on
                               (ping 0), with calibration off (ping 1) and sent dropped
                               (ping 2)
===============  ============  ===============================================================

The hub unit test puts its own ping number into the ping field of each
record before it compares.
