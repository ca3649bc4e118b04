Repeat of the whole sign-off on a later commit
==============================================

``make signoff`` rebuilt both levels from an empty build folder at commit
3f0df0d, with the router at eight threads, and ran the sign-off command on
the slice and then on the top in that folder, followed by the project's own
checks. The commits between run r6 (bd76f4f) and 3f0df0d change documents
and run records, and move the route stage's last steps of both levels into
one procedure. The run took 30 minutes 18 seconds of wall time on a machine
of 15 cores.

.. code-block:: text

    SIGNOFF PASS plu_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 1046 s
            note: the deck ran on 221 of the die's 1104 windows; --seed draws others
    SIGNOFF PASS yuma_plu: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record
    every sign-off step passed

The figures that the sign-off command recorded (``runs/signoff.csv``) came
out the same as in run r6, so the file was left unchanged by the run: slice
setup +35.1 ps and hold +12.4 ps, top setup +7.8 ps and hold +11.2 ps. The
project's checks gave the same figures as in run r6 too:

.. code-block:: text

    mode   corner setup (ps)   TNS (ps)  hold (ps)   hold TNS   ends  result
    func   slow         11.1        0.0       40.6        0.0      0  pass
    func   fast        235.6        0.0       11.8        0.0      0  pass
    shift  slow       1048.2        0.0       40.6        0.0      0  pass
    shift  fast       1147.3        0.0       11.8        0.0      0  pass

    slow  insertion 543.4 ps (limit 595), through the AXI gate 633.4 ps
          (limit 715), skew 23.7 ps and 1.3 ps (limit 100): pass
    fast  insertion 320.4 ps (limit 595), through the AXI gate 335.8 ps
          (limit 715), skew 45.3 ps and 1.1 ps (limit 100): pass

The scan shift passed through all 36 chains of the routed netlists, the
four-state run found no control output unknown after reset, and every bad
case of the project's checks was rejected.

The routed cells counted the same as in run r6: 185,135 in all (slice
19,426, top 29,727), SLVT share 2.69%.

What this run did not add: its DRC ran on the same 221 of the top's 1,104
windows as the sign-off run of run r6, so the windows that run r6's two draws
left out are still unchecked. The routed views were not compared with run
r6's byte for byte, since run r6's build folder was not kept.
