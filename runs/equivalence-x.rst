Equivalence: an x in the RTL
============================

The first equivalence job on the stand-in design asked the netlist to match
the RTL whatever value an x of the RTL held. It ran for 4.5 minutes on the
synthesized netlist and 9.8 minutes on the placed one, and ended without an
answer: 452 registers found no partner, and no difference showed at a port.

The reference's findings named an x, from a read past the end of an array.
Synthesis is free to give such a read any value, so no pairing of registers
held from every start. Once the job let an x of the RTL stand for any value,
the same netlists proved equal in 7 s and 11 s.

The job writer in ``tools/`` now reads the findings and allows that only
where they name an x, an undriven net or a full or parallel case. The real
RTL has one such read, in ``rxp_counters`` (line 64: the counter index can
pass the end of ``[0:20]``), so its job runs the looser way too.

.. list-table::
   :header-rows: 1

   * - netlist
     - x held to the RTL's value
     - x free
   * - stand-in, synthesized
     - no answer, 4.5 min
     - equivalent, 7 s
   * - stand-in, placed
     - no answer, 9.8 min
     - equivalent, 11 s
   * - real RTL, placed
     - not run
     - equivalent, 29 to 38 s

Once ``rxp_counters`` is mended the findings will carry no x and the job will
go back to the stricter claim. The tools' log lines are in
``tools/logs/equivalence-x.txt``.
