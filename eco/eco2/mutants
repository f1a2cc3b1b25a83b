kvg_fill_port.sv :: s/assign evict_take = port_valid \& (port_op == 2'd2) \& ~evict_open;/assign evict_take = port_valid \& (port_op == 2'd2);/
kvg_fill_port.sv :: s/\& evict_open \& ~evict_valid \& (port_slot == operation_slot);/\& evict_open \& (port_slot == operation_slot);/
kvg_fill_port.sv :: s/\& evict_open \& ~evict_valid \& (port_slot == operation_slot);/\& evict_open \& ~evict_valid;/
kvg_fill_port.sv :: s/(port_op == 2'd3) \& evict_open \& ~evict_valid/(port_op == 2'd3) \& ~evict_valid/
kvg_fill_port.sv :: s/evict_open <= evict_take | (evict_open \& ~release_take);/evict_open <= evict_take | evict_open;/
kvg_fill_port.sv :: s/evict_valid <= evict_take | (evict_valid \& ~evict_acknowledge);/evict_valid <= evict_take | evict_valid;/
kvg_fill_port.sv :: s/    if (evict_take) begin/    if (port_valid) begin/
kvg_config.sv :: s/evict_free <= evict_waiting \& slot_idle\[evict_slot\];/evict_free <= slot_idle[evict_slot];/
kvg_config.sv :: s/evict_free <= evict_waiting \& slot_idle\[evict_slot\];/evict_free <= evict_waiting;/
kvg_config.sv :: s/evict_free <= evict_waiting \& slot_idle\[evict_slot\];/evict_free <= evict_waiting \& slot_idle[0];/
kvg_config.sv :: s/assign evict_ready = evict_waiting \& evict_free \& ~capture \& ~answer_valid;/assign evict_ready = evict_waiting \& evict_free \& ~answer_valid;/
kvg_config.sv :: s/assign evict_ready = evict_waiting \& evict_free \& ~capture \& ~answer_valid;/assign evict_ready = evict_waiting \& evict_free \& ~capture;/
kvg_config.sv :: s/assign evict_ready = evict_waiting \& evict_free \& ~capture/assign evict_ready = evict_waiting \& ~capture/
kvg_config.sv :: s/assign evict_acknowledge = evict_ready \& ~fetch_full;/assign evict_acknowledge = evict_ready;/
kvg_config.sv :: s/^ *\& ~evict_ready;$/;/
kvg_translate.sv :: s/ \& ~evict_ready;/;/
kvg_translate.sv :: s/ \& ~(evict_open \& (allocation_pointer == evict_slot))$//
kvg_translate.sv :: s/assign stall = evict_open \& (decision_hit | decision_pending) \& (decision_slot == evict_slot);/assign stall = evict_open \& decision_hit \& (decision_slot == evict_slot);/
kvg_translate.sv :: s/assign stall = evict_open \& (decision_hit | decision_pending) \& (decision_slot == evict_slot);/assign stall = evict_open \& decision_pending \& (decision_slot == evict_slot);/
kvg_translate.sv :: s/      decision_miss <= 1'b1;/      decision_miss <= 1'b0;/
kvg_translate.sv :: s/assign hit_valid = decision_valid \& decision_hit \& ~stall;/assign hit_valid = decision_valid \& decision_hit;/
kvg_slot_manager.sv :: s/if (release_take \&\& beat_slot == 5'(s)) begin/if (release_take) begin/
kvg_slot_manager.sv :: s/^          state\[s\]\[1\] <= 1'b0;/          state[s][1] <= state[s][1];/
kvg_top.sv :: s/(evict_acknowledge ? operation_slot : page_fetch_slot)/page_fetch_slot/
kvg_translate.sv :: s/ \& slot_ready\[entry_slot\] \& ~entry_released;/ \& slot_ready[entry_slot];/
kvg_translate.sv :: s/assign entry_released = release_take \& (entry_slot == evict_slot);/assign entry_released = release_take;/
kvg_translate.sv :: s/assign entry_released = release_take \& /assign entry_released = evict_open \& /
