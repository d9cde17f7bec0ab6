# tb/bench.mk
