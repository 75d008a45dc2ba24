# Readback mutants of the patched rtl/kvc_page_manager.sv, one a line: name, then old => new text

# Fields moved or shifted
page_base_up              note_data[167:128] = {page_base, 5'd0}; => note_data[167:128] = {page_base[33:0], 6'd0};
page_base_down            note_data[167:128] = {page_base, 5'd0}; => note_data[167:128] = {1'b0, page_base, 4'd0};
notify_up                 note_data[207:168] = {notify_base, 5'd0}; => note_data[207:168] = {notify_base[33:0], 6'd0};
ring_low_up               note_data[216:208] = ring_low; => note_data[216:208] = {ring_low[7:0], 1'b0};
ring_low_field_up         note_data[216:208] = ring_low; => note_data[217:209] = ring_low;

# Wrong source
page_base_reads_notify    note_data[167:128] = {page_base, 5'd0}; => note_data[167:128] = {notify_base, 5'd0};
notify_reads_page_base    note_data[207:168] = {notify_base, 5'd0}; => note_data[207:168] = {page_base, 5'd0};
ring_low_reads_ring       note_data[216:208] = ring_low; => note_data[216:208] = note_ring;
page_base_from_bus        note_data[167:128] = {page_base, 5'd0}; => note_data[167:128] = {beat_data[39:5], 5'd0};

# Single bits
page_base_bit_high        note_data[167:128] = {page_base, 5'd0}; => note_data[167:128] = {page_base[34:1], 1'b1, 5'd0};
notify_top_low            note_data[207:168] = {notify_base, 5'd0}; => note_data[207:168] = {1'b0, notify_base[33:0], 5'd0};
ring_low_bit_high         note_data[216:208] = ring_low; => note_data[216:208] = ring_low | 9'h004;
ring_low_truncated        note_data[216:208] = ring_low; => note_data[216:208] = {1'b0, ring_low[7:0]};
page_base_low_bits        note_data[167:128] = {page_base, 5'd0}; => note_data[167:128] = {page_base, beat_data[4:0]};

# Gating
gate_removed              if (note_status) begin => if (1'b1) begin
gate_on_request           if (note_status) begin => if (status_request) begin
