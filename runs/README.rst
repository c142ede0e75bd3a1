Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at SS and the worst hold slack at FF over all clocks of the level,
in ps; TNS is the total negative setup slack. Overflow counts global-route
gcell edges over capacity. Area is the placed standard-cell area. Figures that
rest on the SRAM macros' typical-only timing view are estimates.

========== ============ ========== ========= ====== ====== ========= ===== ========== ===============================
Run        Level        Stage      Commit    WNS    TNS    Hold      DRC   Overflow   Area (um2)
========== ============ ========== ========= ====== ====== ========= ===== ========== ===============================
placement1 lbc_port     placed     54f5271   +171.7 0      +1.8      --    --         3,611 (53.0% of core)
placement1 lbc_top      placed     54f5271   +16.8  0      -8.0      --    --         1,723 own cells, 16 macros
grt-trial1 lbc_port     global rt  54f5271   --     --     --        --    0          as placement1
grt-trial1 lbc_top      global rt  54f5271   --     --     --        --    13,065     as placement1
========== ============ ========== ========= ====== ====== ========= ===== ========== ===============================

Records: placement1.rst, grt-trial1.rst.
