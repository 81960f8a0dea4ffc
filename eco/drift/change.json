{
  "release": "1.4",
  "spares": [
    {
      "cell": "spare_28_mux2_0",
      "kind": "mux2",
      "use": "logic",
      "inputs": {"A0": "_05961_", "S": "slot_start"},
      "output": "drift_rx_inactive"
    }
  ],
  "moves": [
    {"cell": "place15666", "pin": "A", "from": "_05961_", "to": "drift_rx_inactive"}
  ]
}
