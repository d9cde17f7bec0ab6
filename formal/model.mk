# formal/model.mk
