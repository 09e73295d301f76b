# Drop the irq pin from the top's abstract
sed -i '/^  PIN irq$/,/^  END irq$/d' pce_top/pce_top.lef
