{
  "top": "amalthea_ulbf",
  "files": [
    "rtl/ulbf_antenna_input.v",
    "rtl/ulbf_carry_save.v",
    "rtl/ulbf_clock_gate.v",
    "rtl/ulbf_descriptor_fifo.v",
    "rtl/ulbf_descriptor_ram.v",
    "rtl/ulbf_four_sum.v",
    "rtl/ulbf_input_window.v",
    "rtl/ulbf_layer_merge.v",
    "rtl/ulbf_layer_output.v",
    "rtl/ulbf_layer_select.v",
    "rtl/ulbf_output_reorder.v",
    "rtl/ulbf_ramp_correction.v",
    "rtl/ulbf_ramp_lanes.v",
    "rtl/ulbf_ramp_multiplier.v",
    "rtl/ulbf_ramp_terms.v",
    "rtl/ulbf_ramp_tree.v",
    "rtl/ulbf_read_lane.v",
    "rtl/ulbf_replica.v",
    "rtl/ulbf_reset_sync.v",
    "rtl/ulbf_ring_node.v",
    "rtl/ulbf_round_saturate.v",
    "rtl/ulbf_row_dft.v",
    "rtl/ulbf_row_scheduler.v",
    "rtl/ulbf_sample_queue.v",
    "rtl/ulbf_sequencer.v",
    "rtl/ulbf_settings_sync.v",
    "rtl/ulbf_skid_buffer.v",
    "rtl/ulbf_slot_table.v",
    "rtl/ulbf_spatial_dft.v",
    "rtl/ulbf_status.v",
    "rtl/ulbf_sync.v",
    "rtl/ulbf_transform.v",
    "rtl/ulbf_window_ram.v",
    "rtl/amalthea_ulbf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amalthea_ulbf_tb",
    "files": [
      "tb/amalthea_ulbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +cases=arithmetic,saturation",
      "+test=directed +cases=windows",
      "+test=rate +cases=one_offset_rate_1,one_offset_rate_12,one_offset_rate_13,one_offset_rate_14,one_offset_rate_15,one_offset_rate",
      "+test=stalls +cases=windows,layer_maps +seed=1",
      "+test=stalls +cases=pairing,malformed_short,arithmetic +seed=2",
      "+test=compute_reset +cases=reset_traffic",
      "+test=ring_reset +cases=reset_traffic",
      "+test=reset_stall +cases=layer_maps",
      "+test=first_cycle +cases=layer_maps",
      "+test=directed +cases=pairing,malformed_short,short_bursts +symbol_drops=65540 +watchdog_us=500",
      "+test=ring",
      "+test=workload +cases=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ulbf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "prb_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
