# flow/flow.mk
