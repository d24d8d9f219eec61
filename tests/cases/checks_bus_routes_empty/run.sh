BUS_DEF=$CASE/design.def BUS_OUT=$OUT openroad -no_splash -exit scripts/bus_routes.tcl
