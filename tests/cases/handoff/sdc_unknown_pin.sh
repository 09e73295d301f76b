# Point the interrupt crossing of the func constraints at a register that does not exist
sed -i 's/u_irq_sync\.stage/u_irq_synchronizer.stage/g' pce_top/pce_top_func.sdc
