run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
flow_bringup,detailed placement,1.237,0.000,-0.225,0.099,,593337
