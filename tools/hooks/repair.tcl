# laypnr leaves the nets of ports under case analysis unbuffered unless asked; scan_en is one of
# them in functional mode and reaches every scan flop
repair_design -case_ports
