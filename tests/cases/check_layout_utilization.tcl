# A placement blockage over the north half of the core

set core [[ord::get_db_block] getCoreArea]
odb::dbBlockage_create [ord::get_db_block] [$core xMin] [expr {([$core yMin] + [$core yMax]) / 2}] [$core xMax] [$core yMax]
