kvg_config.sv :: s/pending_seen <= (pending_seen \& ~pending_clear) | pending_set;/pending_seen <= pending_seen | pending_set;/
kvg_config.sv :: s/pending_seen <= (pending_seen \& ~pending_clear) | pending_set;/pending_seen <= pending_seen \& ~pending_clear;/
kvg_config.sv :: s/(operation == REGISTER_WRITE) \& (address == ADDRESS_PENDING)/(operation == REGISTER_WRITE)/
kvg_config.sv :: s/execute \& (operation == REGISTER_WRITE) \& (address == ADDRESS_PENDING)/execute \& (address == ADDRESS_PENDING)/
kvg_config.sv :: s/pending_seen <= 1'b0;/pending_seen <= pending_seen;/
kvg_config.sv :: s/ADDRESS_PENDING: register_value = {31'd0, pending_seen};/ADDRESS_PENDING: register_value = 32'd0;/
kvg_translate.sv :: s/assign pending_outcome = decision_valid \& decision_pending;/assign pending_outcome = decision_valid \& decision_hit;/
kvg_translate.sv :: s/assign pending_outcome = decision_valid \& decision_pending;/assign pending_outcome = decision_valid \& (decision_pending | decision_miss);/
kvg_translate.sv :: s/assign pending_outcome = decision_valid \& decision_pending;/assign pending_outcome = decision_valid \& (decision_pending | decision_hit);/
