Release 1.8
===========

Release 1.8 gives the four-lane derivative the admission patch (run record
``lanes4_admission``). The release run took place in one clean checkout of
commit 1d83b06, with the lock beside it and ``build/`` empty at the start.
One ``make signoff`` rebuilt and signed off all eight configurations with
every project check, in two streams side by side, and ``make views
views-selftest`` then built and checked the views of releases 1.2 to 1.8::

    signoff-stream: block-signoff started at 13:30:22
    signoff-stream: spare-signoff started at 13:30:22
    signoff-stream: block-signoff passed at 14:08:11
    signoff-stream: spare-signoff passed at 14:11:14
    signoff-stream: eco-signoff passed at 14:43:59
    signoff-stream: metal-signoff passed at 14:53:22
    signoff-stream: lanes4-signoff passed at 15:15:08
    signoff-stream: fast-signoff passed at 15:23:00
    signoff-stream: mem64-signoff passed at 15:47:18
    signoff-stream: compact-signoff passed at 15:51:59
    signoff: every step passed

``make signoff`` took 2 hours 21 minutes 43 seconds, and ``make views
views-selftest`` 4 minutes 47 seconds. Memory was sampled every 10
seconds: the machine used at most 42.3 GB of its 47 GB, and the largest
process held 15.7 GB. A sample every 10 seconds can miss a shorter peak.

The four-lane derivative's final DEF is that of its run on the sources of
commit e35759b, and the other seven are those of the release 1.7 record,
since they take none of the admission patch's inputs:

============================ ============== ===========================
configuration                release        final DEF SHA-256
============================ ============== ===========================
``viu``                      1.1            ``0f8a04d6a05c29b2...``
``viu_eco``                  1.2            ``f985d73638c10b46...``
``viu_lanes4``               1.3, 1.8       ``1854b4b7280ef5aa...``
``viu_spare``                1.4, base      ``549ee8e1a480ecfc...``
``viu_metal_eco``            1.4            ``067fb9dc094a142f...``
``viu_fast``                 1.5            ``85b4b3899fbc1ec1...``
``viu_mem64``                1.6            ``ee54d69a53865f13...``
``viu_compact``              1.7            ``d8ab1b7c7a812444...``
============================ ============== ===========================

Sign-off
--------

All eight runs ended in ``SIGNOFF PASS`` with nothing pending, and the lock
and record checks passed in each::

    SIGNOFF PASS viu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS viu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS viu_lanes4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS viu_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS viu_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS viu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS viu_mem64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS viu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views of all six sets passed their checks, each mode timed all 1,248
port slacks within 0.005 ps of the project's, and each self-test ended with
``views-selftest: every check failed on its broken copy``.

CI
--

On a clean clone of commit 686fbe4, the records commit before the
recorded figures, ``.ci/run`` passed all 16 parts in 22 minutes 29 seconds
while a sign-off run of the derivative used 8 of the 15 cores beside it::

    ci: lanes4-bench         3    0m05s   17m56s   1.6  PASS
    ci: lanes4               3    7m59s    9m27s   1.5  PASS
    ci: whole run 22m29s
    ci: 16 passed, 0 failed

The four-lane bench part now holds the stall run, which ends every
``latency`` run of that bench, the mutants' runs included. On a clean
clone of commit fe41529, the records commit of the release run, with
nothing else running, ``.ci/run`` passed all 16 parts in 11 minutes 14
seconds, 11 minutes 11 seconds of it ``make ci``::

    ci: lanes4-bench         3    0m03s    9m24s   2.0  PASS
    ci: eco-bench            3    0m03s    7m58s   2.0  PASS
    ci: lanes4               3    3m32s    4m33s   2.1  PASS
    ci: whole run 11m11s
    ci: 16 passed, 0 failed

Not run
-------

* ``make lanes3-stall``, which fails on the three-lane configurations'
  flow ingress, is outside ``make signoff`` and CI, as is ``make
  lanes3-stall-admission``.
