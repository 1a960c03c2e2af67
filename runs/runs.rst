Runs
====

Placed timing is at SS in func with the flow's constraints, ideal clocks and placement parasitics. TNS counts
failing endpoints. Hold, overflow and DRC need the clock tree and routing, which no run has reached yet.

============  ========  ================================  ========  ============  =====  ========  ===  ==============================
run           commit    stage reached                     WNS (ps)  TNS (ns)      hold   overflow  DRC  area
============  ========  ================================  ========  ============  =====  ========  ===  ==============================
placement-1   1c6ed28   placement, no setup repair        -481.1    -1461.3       --     --        --   96,123 cells synth., 55.8%
placement-2   cd57e17   placement, repair stopped         -149.9    -144.9        --     --        --   97,991 cells synth., 56.7%
placement-3   af41a0b*  placement                         -72.2     -14.1         --     --        --   not recorded
placement-4   af41a0b   placement                         -66.5     -19.3         --     --        --   97,137 cells synth., 56.6%
============  ========  ================================  ========  ============  =====  ========  ===  ==============================

\* without the counter change of that commit. The figures of placement-2 and placement-3 come from the last line of
the repair log, before detailed placement; the others from ``make report``.
