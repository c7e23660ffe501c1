tests/memory_clock/txs_memory_clock_monitor.sv
tests/memory_clock/txs_memory_clock_bind.sv
