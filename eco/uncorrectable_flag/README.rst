Uncorrectable-error flag
========================

This folder holds the metal-only change of release 1.4 on layout S3
(Frondelite-SF Specification, section 18). ``STATUS[2]`` becomes a sticky
flag for uncorrectable table errors, and the revision in ``ID`` becomes
0x02. Every cell of the change is a spare cell of S3.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``rtl.patch``
     - The flag register ``uncorrected_seen`` in ``fsf_csr``, read at
       ``STATUS[2]``, and revision 0x02 in ``fsf_metal_id``
   * - ``tb.patch``
     - The four testbench files that read ``ID`` or ``STATUS`` as a whole,
       with the flag's tests in the register and reset tasks, and the flag
       in the unit bench's model of ``STATUS``
   * - ``change.tcl``
     - The reconnections, run by the change stage after
       ``metal/revision_02.tcl``
   * - ``base.sha256``
     - SHA-256 of layout S3's final DEF, which the rebuilt base must match
       before the change is applied

``make eco-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and
applies both patches. ``make eco-layout`` rebuilds S3 if needed, compares
its final DEF with ``base.sha256``, finds the nets of the base netlist that
the change reads, and runs the change stage into ``build/eco/layout``.
``make eco`` adds the checks, the timing of the changed copy and the
sign-off runs of ``frondelite_sf_eco`` and ``frondelite_sf_eco_1ghz``.
